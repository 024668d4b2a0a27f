Babahoyo-EIF testbench
======================

The testbench ``eif_tb`` (``tb/eif_tb.sv``) drives the ``eif`` block at its
pins and checks every output against the reference model in
``model/eif_model_pkg.sv``. Both were written from ``doc/specification.rst``
and ``doc/interface.rst`` without reading the RTL, and the bench uses no
hierarchical reference, DPI or file output.

How the bench works
-------------------

We generate ``core_clk`` from ``+period_ns`` (1.0 ns by default) and
``fabric_clk`` at 2.5 ns, started 0.37 ns late plus 10 ps per unit of the
seed's last digit, so the two clocks never share an edge. The 1.25 GHz
grade runs the same bench with ``+period_ns=0.8`` on every run
(``grades/1250mhz/design.json``), so the crossings are exercised at a clock
ratio of 3.125 to 1. ``scan_en``, ``test_mode`` and ``scan_in`` are held at
0 in every run but ``scan_hold`` and ``test_mode_reset``.

The core side runs at the falling edge of ``core_clk``, where every output is
settled. At each falling edge the bench:

1. takes the descriptor of each lane as accepted if ``in_valid`` was high, the
   ``in_ready`` sampled half a cycle earlier was high and ``core_rst_n`` was
   high at the rising edge, and asks the model for its result, due 11 edges
   later;
2. checks the outputs loaded at the rising edge. A delivery must match the
   oldest result of that lane and arrive exactly at its due edge. While
   ``out_valid`` is low the outputs must hold the last delivery;
3. checks ``in_ready``. It must be equal on every lane. Outside a reset a low
   cycle is taken as the bubble of the outstanding table write, which the
   model then applies, so descriptors accepted before the bubble saw the old
   entry and those after it see the new one. A second low cycle, or a bubble
   with no write outstanding, fails the run;
4. drives the next descriptor of each lane from a script or from a random
   generator, holding a descriptor until it is accepted.

The generator picks chains from pools of VRF entries sorted by chain shape,
and picks hashes at the LAG modulo edges (0, count-1, count, count+1,
2^32-1) and lengths at the merged MTU, one above and one below it.

The fabric side is an AHB-Lite master that makes single word transfers, with
``ahb_hready`` tied to ``ahb_hreadyout``. Transfers back to back are
pipelined. An OKAY must have no wait state, except a command write, which
must have exactly one, and an ERROR must take exactly two cycles. A table write fills the write data words, writes WCOMMAND and
polls STATUS. When write busy clears, the bubble must have been seen and the
write edge (bubble plus 1, 3, 5 or 8 core cycles) must have passed. A
read-back polls STATUS and compares the words with every value the entry
could hold: the stored one, and the old and new values of a write to the
same entry that was not done when the read-back started.

The model holds every lane's copy of the four tables, and writes go to all
of them. It walks the chain, checks parity and the malformed cases in walk
order with the lowest kind first, merges, selects the LAG member and sets the
MTU flag. It also keeps the first error after each clear as the expected
ERROR_CAPTURE. After a core reset, a write that was not reported done is
marked uncertain. Lookups through an uncertain entry are checked for timing
only, until the bench reads the entry from every copy, finds each copy equal
to every other and holding the old or the new value.

A core reset marks every result in flight as optional. Results due up to 4
edges after the fall of ``core_rst_n`` may still arrive and must then be
correct. Any later delivery of them fails the run. ``in_ready`` must be low
within 1 ps of the fall of ``core_rst_n`` and at every edge while it is low,
and high again at most 6 edges after it rises.

Lane count
~~~~~~~~~~

The bench has no lane count of its own. It takes L from ``LANES`` in the
model package, and the block takes its count from the default of its own
``LANES`` parameter, because sign-off lets the bench override no parameter.
Releases 1.3 and 2.2 have two lanes. The three-lane derivative
(release 3.2, ``derivatives/lanes3/``) patches both defaults to 3 in its copy
of the sources and runs the same bench from that copy, so RTL, model and
bench agree there with no bench patch of the derivative's own.

Every check that the bench makes per lane runs on every lane, and the
workload's throughput figure is that of its lowest lane. Where a run singles
out a lane or a copy, the choice is written so that two lanes get exactly the
stimulus and random draws that they had before, and the logs at two lanes are
the same line for line except for the workload's summary. At three lanes the
runs differ as follows:

=============  ===================================================================
Run            At three lanes
=============  ===================================================================
chains         lanes 0 and 2 take the ordered pairs of shapes forwards and lane 1
               backwards, and the pooled chains are spread over all three lanes
errors         single errors rotate over the lanes, the lane sent one cycle ahead
               of lane 0 is 1 or 2 in turn, and errors on lanes 1 and 2, or on
               lane 2 alone, in one cycle with lane 0 idle must capture the lowest
gaps           each lane alone, then all three, with lane 1 spaced at 13 cycles
               less the gap
ahb            the read-back with unused bits set names copy 2, and only copy 3
               is beyond the lanes, so only it gets the ERROR response
readback_wait  the idle copies 1 and 2 answer at once in turn, and the copy read
               during a write in flight rotates over all three
=============  ===================================================================

The workload and the three reset runs pick the copy of each read-back at
random from all copies, and ``set_traffic`` gives lane 0 its first density
and every other lane its second. The summary line of ``mtu_tags`` prints lanes 0
and 1 only, while its checks cover every lane.

Scan and capture
~~~~~~~~~~~~~~~~

RTL has no scan chains, so ``scan_hold`` shows what it can of a test. The
functional logic runs with ``scan_en`` or ``test_mode`` at 1 and random data
on the pins, and afterwards every table must hold what was written before.
The run fills 12 port, 12 LAG, 12 VLAN and 40 VRF entries with random
contents and checks 300 cycles of lookups. Both clocks then drop to 100 MHz
and every input is driven at random in three phases:

=======  =========  ===========  ======  ==================  ===============
Phase    scan_en    test_mode    Cycles  Core reset pulses   Write bubbles
=======  =========  ===========  ======  ==================  ===============
shift    1          0            300     one in 40 cycles    at least 2
shift    1          1            500     one in 40 cycles    at least 4
capture  0          1            300     one in 200 cycles   at least 2
=======  =========  ===========  ======  ==================  ===============

In the first phase only ``scan_en`` can hold the macros and in capture only
``test_mode``, so a hold that leaves out either signal lets a write through.
The AHB transfers are aimed at the register map, command words name written
entries and most descriptors name written VRF entries, so the core keeps
starting table writes, read-backs and lookups. A write that reached a macro
would change an entry that the run reads back later.

In shift the clock gates are open, so the command registers load
``ahb_hwdata`` every cycle and a write can wait for its acknowledge for ever.
The bench changes ``ahb_hwdata`` only now and then, and pulses ``core_rst_n``
low for 16 cycles at random times to free a stuck write. In capture the gates
work as in ``func`` and writes run to their write edge, so core reset pulses
are rarer there. ``fabric_rst_n`` is pulsed in every phase for its minimum of
4 cycles. The AHB pins stay random through every reset pulse and right after
it, and the low ``in_ready`` of a core reset pulse is not counted as a write
bubble.

Each phase must show the write bubbles on ``in_ready`` given in the table and
accept as many descriptors as a quarter of its cycles, or the run fails,
because it would not have tested the hold. On a netlist with scan chains the
ready flops shift chain data while ``scan_en`` is 1, so ``in_ready`` is low
far more often than in the RTL, and a phase that is short of either count
runs on, up to twice its length, until it has them. The run then leaves test mode in
the order the specification gives for a tester. With ``scan_en`` already low,
the inputs go idle, the clocks return to their functional periods, and both
resets are applied at their minimum lengths with ``test_mode`` still 1.
``test_mode`` falls once ``in_ready`` is high, and the bench checks every edge
from the fall of ``core_rst_n`` on. An access left running by the random
traffic is ended by the resets while the macros are still held. The run reads
back every written entry from every copy, sends every pooled chain on every
lane and 500 cycles of random traffic, and writes and reads back each table
once.

The bench sees the macros only through the tables. A read enable, or a write
enable without ``ce_in``, changes no entry and passes this run. That
``ce_in`` and ``we_in`` stay at 0 while the macros are held is therefore left
to the assertion in each bank of the RTL, like the write data register check
below.

Commands across the release of a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric sees the core's reset state through a synchronizer, so for a few
fabric cycles after ``core_rst_n`` rises the core already runs while STATUS
still shows it in reset. The end of the ``core_reset`` run (also alone as
``+test=reset_command``) sends commands into that window. ``core_rst_n`` is
held low for 10 fabric cycles, and a WCOMMAND for port entry 50 ends its data
phase at each fabric edge from 4 before the release to 9 after it, one trial
per edge. A WCOMMAND for entry 51 with the same WDATA follows in the next
address phase and is sent again at once after every ERROR response until it
is taken. The same sweep is then made with two RCOMMAND writes, the first
to an idle lane's copy and the second to a lane at full rate.

Each command may be refused with the ERROR response, done or aborted, and
the bench checks that the entries agree with what was reported. A refused
or aborted write leaves the entry old in every copy, and a done write has
it new in every copy. STATUS is read at every fabric edge, and write busy
may fall only after the second write's bubble on ``in_ready`` and after its
port-table write edge, 8 core cycles later. A command that ended before the
release must not be executed, and from 7 fabric cycles after it (4 core and
3 fabric cycles of synchronizers, plus margin) the first command must be
done. For read-backs RDATA must hold the entry when done and stay unchanged
otherwise. The write data assertion in ``eif_access`` must stay quiet
throughout. With the current RTL the first command is refused up to 5
fabric edges after the release and done from 6 on, and the second is always
done.

The bench checks the write edge through the specified bubble-to-write offset
and not at the macros, so a copy written late but before its read-back
would be seen only by a lookup that falls in between. The release of
``core_rst_n`` sits at one phase of the two clocks, since the seed moves the
fabric clock in steps of 10 ps only.

Fabric resets between commands in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode both clocks run at the same rate, so a fabric reset of minimum
length can end while the core still runs the access whose request the reset
dropped, and the next command of that channel then reaches the core before
that access is over. The end of the ``scan_hold`` run (also alone as
``+test=test_mode_reset``) drives this case. Both clocks run at 10 ns, and the
bench delays the fabric clock once so that every rising core edge comes
2.3 ns before a rising fabric edge. Before the exit it delays the clock by
the rest of a period, which puts it back on its own edge grid.

In each trial a command ends its data phase at fabric edge F0, and
``fabric_rst_n`` is low at 4 rising fabric edges from F1, F2, F3, F4 or F5.
A second command of the same channel, always for a port entry, has its
address phase in the first cycle after the release. A request rises only
once the previous acknowledge has fallen, so each trial starts 8 fabric
cycles after the channel is idle. The trials are made in capture and then
in shift:

=========  ======================================  =======
Channel    First command                           Offsets
=========  ======================================  =======
write      WCOMMAND for a port entry               1 to 5
write      WCOMMAND for a VRF, VLAN or LAG entry   1
read-back  RCOMMAND for a port entry of an idle    1 to 5
           lane, the second to the next lane
=========  ======================================  =======

In capture both commands must get OKAY after one wait state, and busy must
clear with the aborted bit clear. A write trial must show exactly two write
bubbles on ``in_ready``, since the core saw the first request. The second
must come at least k+3 core cycles after the first, where k is the write
offset of the first command's table, because the first write still runs to
its end even though the reset has dropped its request (specification, "Write
sequence"). For a port entry this bound is the earliest second write that the
specification allows, and the port trials reach it with the current RTL. The
run fails if no capture trial does, because the bound would then be
untested. For the VRF, VLAN and LAG tables the specification's earliest
second write is later than k+3, and the bench does not check it. Write busy
may fall only after the second write's port-table edge, 8 core cycles after
its bubble. A read-back trial must show no bubble, and RDATA is not checked,
because the macros are idle.

After the read-back trials, still in capture and with the lanes idle, each
copy is read back four times, a port entry from even copies and a VRF entry
from odd ones. The commands follow rests of 8, 9, 10 and 11 fabric cycles
after the read that showed the previous read-back done, so the core sees the
requests at both parities of its cycle count. The core starts a read-back at
the first edge that sees the request rise once the previous one has ended,
and on an idle lane every cycle gives a slot ("Read-back sequence"). With
both clocks at 10 ns and a fixed phase, read busy must therefore clear the
same number of fabric cycles after the data phase of every command to one
copy. STATUS is read at every fabric edge, and the bench checks that the
number of reads equals the fabric cycles passed.

In shift nothing is checked at the pins, because on a netlist the flops
shift chain data. The write data assertion in ``eif_access`` must stay quiet
in both modes. The run then leaves test mode as above, reads back every
written entry from every copy and sends every pooled chain on every lane.
With the current RTL the bubbles of a capture trial are 11 core cycles apart
for a port entry and 9 for the other tables, write busy clears 3 core cycles
after the second write edge, and read busy clears 9 fabric cycles after
every read-back command, at two lanes and at three.

The case is driven at one phase of the two clocks. On a netlist only the
capture trials are checked, and the shift trials rest on the assertion,
which only the RTL has. The read-back timing is checked on idle lanes only.

Copies of ``eif_access.sv`` with the changes of mutants 26 and 27 of
release 1.3's sign-off draw fail these checks. The copy of mutant 26 leaves
out the write data assertion, which a netlist does not have either, because
in the RTL the assertion fires first. A third copy, which holds write busy
one edge longer, shows that the guard on the minimum spacing fires:

===========================================  ====================================
Copy of ``eif_access.sv``                    First failure, in capture
===========================================  ====================================
mutant 26, ``write_finish`` left out of      port write trial at offset 1
``write_busy``
mutant 27, next state of ``read_running``    third read-back of copy 0, a port
inverted                                     entry after a rest of 10 cycles
write busy held one edge longer              end of the write trials
===========================================  ====================================

The three messages are, in that order::

    second write bubble 10 core cycles after the first, 11 at the least
    busy clear 9 fabric cycles after the command after a rest of 10, 10 after a rest of 8
    no capture trial put its second write bubble at the earliest edge, so that bound went untested

Each copy was built with the two-lane sources and run as ``test_mode_reset``
and as ``scan_hold`` with seeds 1 and 11, each at 1.0 and 0.8 ns, and failed
every run at the same trial. The copies of mutants 26 and 27 were also built
with the derivative's sources and failed ``test_mode_reset`` at 1.0 ns with
the same messages. No copy was run as a netlist. The RTL passes
``test_mode_reset`` at 1.0 and 0.8 ns and ``access`` with two and three
lanes, and ``scan_hold`` with seeds 1, 2, 3 and 11 at two lanes and seed 11
at three. The read-backs after rests add 166 cycles at 10 ns to
``scan_hold``, about 5% of its simulated time, and its run time of about 0.2
s showed no change beyond the noise. The other runs were not repeated.

Runs
----

Each run is selected by ``+test=NAME`` (and ``+seed=N``). A passing run ends
with the line ``BENCH PASS``, and the first mismatch prints ``BENCH FAIL``
with the core cycle and ends the run. A watchdog ends a run after 1 ms of
simulated time. The design review cases R1 to R10 are listed in
``doc/design_review.rst``.

=============  ==========================================  ==============================================  ========
Run            Drives                                      Checks                                          Review
=============  ==========================================  ==============================================  ========
workload       every lane at full rate with every chain    every delivery, one bubble per write, prints    R8
               shape for 20,000 core cycles, a table       ``FIGURE throughput_pct`` and
               write and a read-back of another table      ``FIGURE latency_cycles``
               about every 100 fabric cycles
chains         every ordered pair of chain shapes on       merge for every mask at every level, LAG        R9, R11
               every lane, every pooled chain with hash    counts 1 to 16, member select, MTU flag at
               edges, then full random traffic             the edge, every output bit seen at 0 and 1
errors         parity errors in each word of each level,   zeroed attributes and flags, ERROR_STATUS,      R11
               every malformed kind, errors on every       ERROR_CAPTURE, ``irq`` with IRQ_ENABLE on and
               lane in one cycle, mixed traffic, a clear   off, first error kept, clear and recapture,
               cut short by a fabric reset                 the error after that clear captured
gaps           single descriptors 1 to 12 cycles apart,    one delivery per descriptor exactly 11 cycles   R1
               a lane idle 100 cycles then a burst         later, outputs held between deliveries
access         writes and read-backs of every table and    every copy, RDATA words beyond the entry        R1, R7,
               bank with the lanes idle, rewrites with     read 0, old before and new after the bubble,    R10
               fewer bits set, writes within full traffic  read-back from each copy under traffic
ahb            every register and unused bit, every        reset values, OKAY and two-cycle ERROR,         R3
               ERROR case, IDLE and BUSY, hsel low, a      no effect on ERROR, read-back busy refuses a
               write right after an ERROR                  second read command but not a write
core_reset     ``core_rst_n`` at random phases in full     ``in_ready`` low at once and at every edge,     R2, R4
               traffic, swept over every fabric cycle of   no delivery after the flush, STATUS in reset
               a write and of a read-back, then commands   and aborted bits, entries of every copy,
               across the release (below)                  command outcomes across the release
fabric_reset   ``fabric_rst_n`` for 4 fabric cycles in     lookups unaffected, a transfer in the first     R2, R3
               traffic, and swept over a write and a       cycle after release, write done only if seen,
               read-back                                   RDATA kept, nothing replayed
both_resets    both resets at their minimum lengths and    entries of every copy, then writes,             R2
               random overlap, from traffic and accesses   read-backs and lookups work
readback_wait  lane 0 at full rate with a read-back of     read-back stays busy, writes to other tables    R8
               its copy, a fabric reset while one waits,   pass and free it, a new write is reported
               a read-back and a write of one table        done only once stored
scan_hold      tables filled, then at 100 MHz shift on     every entry of every copy unchanged, lookups
               scan_en alone, shift and capture with       as written before the test, writes work
               every input random, both resets before      after it, then write bubbles and busy of
               test_mode falls, then commands around       commands around fabric resets, read-back
               fabric resets and read-backs after rests    times after rests, and every entry again
               in test mode
=============  ==========================================  ==============================================  ========

MTU and tags
~~~~~~~~~~~~

``mtu_tags`` checks that ``out_mtu_exceeded`` counts the tags that the
rewrite block pushes. The workload's random lengths and tags reach the same
rule through the model, so an RTL that compares ``length`` alone fails the
workload as well as this run.

=============  ==========================================  ==============================================  ========
Run            Drives                                      Checks                                          Review
=============  ==========================================  ==============================================  ========
mtu_tags       60 chains: the MTU from VRF, VLAN and       ``out_mtu_exceeded`` against the model for
               port, each tag from VLAN and port, the      every delivery, a count of each lane, tag
               four tag combinations, lengths MTU-9 to     combination and length from MTU-9 to MTU+1
               MTU+1 on every lane, lengths up to 16,383   that fails the run if one is missing, the
               at MTU 16,383 and 16,380, and chains in     flag clear on every chain in error
               error at each level
=============  ==========================================  ==============================================  ========

A tag that is not pushed has TPID select 0 with its other bits set, or VID 0
with PCP set, and each level that loses the merge holds an MTU 1 to 8 away
and the opposite tags, so that a wrong winner shows. The generator of the
other runs still aims lengths at the MTU itself, not at the MTU less the
tags, so only ``mtu_tags`` sits on the new edge in every case.

Clock gating
------------

Sign-off's bench sees the block only at its pins, where a clock gate that
opens too often changes nothing but power. The clock gating behaviour of the
specification (its section on clock gating) is therefore checked by a bench
of its own, ``tests/gating/eif_gating_tb.sv``, which drives the pins like the
main bench and counts the rising edges of all 54 gated clocks by
hierarchical reference. Each check opens a window, sets the expected count
of every group from what it drove at the pins, and compares all of them:

=====  ======================================================  ==================================================
Check  Drives                                                  Expects
=====  ======================================================  ==================================================
a      100 idle cycles from the first edge after power-on      no edge on any group
       reset and after a core reset
b      24 descriptors on one lane, the other idle, in all      24 edges on each stage group of that lane, one on
       four chain shapes                                       each capture group per read of its level, none
                                                               elsewhere
c      a core reset of its minimum length, lanes idle          one edge on every lane group for each edge at
                                                               which the reset was asserted, none on the access
                                                               and AHB groups
d      one write to each table                                 one edge on the write copy, on that table's write
                                                               address group in each lane, and on each AHB word
                                                               written
e      a read-back of each table from each copy                one edge each on the capture group, the read
                                                               register and the fabric's read data words
=====  ======================================================  ==================================================

``make gating`` runs it on the RTL, and ``make gating_mutants`` also runs it
on five faulty copies of the RTL (``tests/cases/gating_mutants/``), each of
which must fail. Both are part of CI.

Error capture crossing
----------------------

The fabric keeps its own copy of the core's error capture word
(``u_ahb_slave.capture``). It loads the word at every fabric edge at which
the synchronized error valid (``u_sync_error_valid.q``) is high and holds it
otherwise, which is the rule of a qualified crossing. The core changes its
word only when it records a new error, and then its valid has been low since
the clear, so the copy never loads a word that is still crossing. At the pins
the copy shows only while ERROR_STATUS is set, so a copy that loaded with the
valid low instead would give the same reads in almost every case. Mutant 105
of the 1.25 GHz grade's draw is that change, and the main bench catches it at
1.0 ns but not at 0.8 ns. The reads differ only when the fabric misses a low
pulse of the valid, which takes a clear cut short by a fabric reset. Such a
clear lasts one or two fabric cycles, and at 0.8 ns even one keeps the core's
valid low for at least three core cycles (2.4 ns), which the fabric's 2.5 ns
clock samples in nearly every phase.

``tests/error_capture/eif_error_capture_tb.sv`` drives the pins and reads the
synchronized valid, the core's word and the fabric's copy by hierarchical
reference. It takes the three values at each fabric rising edge, ahead of the
design's updates, and judges the copy at the next falling edge:

=======================  ==========================================
Valid before the edge    Fabric copy after the edge
=======================  ==========================================
high                     equal to the core's word before the edge
low                      unchanged
=======================  ==========================================

The copy has no reset, so the check starts at its first load. The run writes
five error chains (VRF parity, parent type, pointer range, reserved entry,
and a port entry in parity error) and then:

1. clears the capture, waits 8 fabric cycles and sends one error, 20 times on
   each lane with the chains in turn, and checks ERROR_STATUS and
   ERROR_CAPTURE against the model's word;
2. sends errors on every set of lanes in one cycle, twice each, and expects
   the lowest lane;
3. sends an error 0 to 23 core cycles after a clear, while the clear is still
   crossing, and a second one once the clear is done if the first was lost;
4. cuts a clear short by a fabric reset under unbroken errors, 12 times.

At least 20 fabric edges per lane must hold the copy while a new word waits
with the valid low, or the run fails because it would not have tested the
rule. In step 4 the core can record a new word while the fabric's valid stays
high, and the copy then loads it at once. In every such case in these runs
``fabric_rst_n`` was still low, so ERROR_STATUS read 0 while the word changed.

=========================  ======  =====  ===========  =========  ============  ========
RTL                        Lanes   Core   Edges        New words  Edges held,   Words
                                   ns     loading                 word waiting  changed,
                                                                                valid high
=========================  ======  =====  ===========  =========  ============  ========
1.1 (the grade's sources)  2       0.8    2,345        112        210           7
1.1 (the grade's sources)  2       1.0    2,417        113        214           6
derivative (3.0)           3       1.0    2,669        141        270           6
=========================  ======  =====  ===========  =========  ============  ========

``make error_capture`` runs the bench on the RTL from the grade's
sources at 0.8 ns and on the derivative's at 1.0 ns, and ``make
error_capture_mutants`` runs it on a copy of each with mutant 105's change
(``tests/cases/error_capture_mutants/``), which must fail. Both copies fail at
the second error of the run, when the copy takes the new word two fabric
edges before the valid rises (``fabric copy changed from 04014 to 0d016 with
the synchronized valid low``).

Mutants that survive
--------------------

Four of sign-off's drawn mutants survive the main bench in release 1.3.
Each changes when a clock gate opens, which the pins can't show, and the
gating bench catches each of them when the same change is made in a copy of
the RTL:

=========  =========================================================  ==========================================
Mutant     Change                                                     Caught by the gating bench
=========  =========================================================  ==========================================
20 (all)   reset term inverted in the enable of lane 0's stage        check a: ``stage_clk[9]`` of lane 0 gets
           gate 9                                                     100 edges in 100 idle cycles
107        the same in stage gate 10                                  check a: ``stage_clk[10]``, 100 edges
(control)
25 (all)   reset value of the port level's ``marker`` inverted        check a: one edge on the read register's
                                                                      clock right after the reset
100        reset value of the port level's ``capture_pending``        check a: one edge on the port capture
(control)  inverted                                                   clock right after the reset
=========  =========================================================  ==========================================

The copies in ``tests/cases/gating_mutants/`` make each change in every
lane, or at lane 0 through the lane's parameter, where sign-off's mutant
touches lane 0's instance alone. A fifth copy holds lane 0's VRF
``capture_pending`` at 1, a survivor of the draws of releases 1.0 to 1.2
that the new RTL no longer draws. The bench fails it at check a (the VRF
capture clock gets 99 edges). None of these is equivalent to the design,
since each changes a gated clock, so no equivalence proof was run for them.

Two more, 26 (``write_finish`` left out of ``write_busy``) and 27 (the next
state of ``read_running`` inverted), change the edge at which the access
channels of ``eif_access`` start a write or a read-back. They survived the
bench before the test-mode checks of "Fabric resets between commands in test
mode" (run N1, 86.7% over all modules and 90% in control logic). With those
checks, which are part of the ``scan_hold`` run, sign-off catches both, and
its rates of release 1.3 are 93.3% and 90% (run N4).

The 1.25 GHz grade draws the same mutants. At 0.8 ns mutant 105 (control),
the inverted load condition of the fabric's error capture word, survives as
well, and the error capture bench above catches it. Its rates are 93.3% and
85% (run N5), since sign-off runs neither the gating nor the error capture
bench.

The three-lane derivative's RTL differs, so its draw differs too. The bench
before the test-mode checks caught 26 of its 30 mutants (86.7%) and 19 of 20
in control logic (95%) in run N3, and five survived. With them it also
catches mutant 30, the derivative's ``write_finish`` change, so it catches 27
(90%) and 19 (95%) in run N6, and four survive:

=========  =========================================================  ==========================================
Mutant     Change                                                     Caught by
=========  =========================================================  ==========================================
29 (all)   reset term inverted in the enable of lane 0's stage        the gating bench, as 20
           gate 9
28 (all)   reset value of lane 0's port ``marker`` inverted           the gating bench, as 25
107        reset value of lane 0's port ``capture_pending``           the gating bench, as 100
(control)  inverted
27 (all)   lane 2's ``a2_vlan_read`` left out of the synchronous      none can, equivalent (``make mutant_26``)
           reset
=========  =========================================================  ==========================================

The gating bench takes its lane count from the model package that is built
with the design, so against the derivative's RTL and model
(``tests/gating/run.sh -r build/eif_lanes3/src/rtl``) it probes and counts
all three lanes, 74 groups in every window, with a burst on each lane.
``make gating`` also builds a copy of the derivative with lane 2's stage 5
gate held open (``tests/cases/gating_lane2_stage5_on.patch``) and requires
the bench to fail it on that group, which it does at check a. Copies of the
derivative with the changes of 20, 25 and 100 (the patches of
``tests/cases/gating_mutants/`` on the derivative's sources, built by hand,
not by a make target) fail at check a as well.

Verilator 5.046 lost the checker's ``pop_front`` on a queue inside an array
of three queues (with two it worked), so the bench keeps each lane's
expected deliveries in a ring with head and tail counts.

The ``a2_vlan_read`` mutant (26 in the draws of releases 3.0 and 3.1, 27 in
3.2's) is equivalent to the design whenever the lane's reset lasts at least
two edges. The flop is clocked at every core edge and its only reader,
``r2_vlan_read``, is reset. By the second edge of a reset the stage valid
bits are 0, so the flop reads 0 from then on, exactly as with its reset. A
reset of one edge would let a stale VLAN read reach ``readback_taken``, but
the specification's 16-cycle minimum of ``core_rst_n`` never gives one, in
test mode either, where the pin bypasses the synchronizer.

``make mutant_26`` (``tests/mutant_26/run.sh``) proves this with SymbiYosys
on the derivative's RTL copy. A miter holds ``eif_lane`` and a copy made by
script with that reset removed, on shared inputs, with the SRAM macros as
blackboxes whose read data both copies share. Assuming the reset is high at
the first edge and lasts at least two edges, k-induction (smtbmc with
yices, depth 4, about 5 minutes) proves every lane output and every macro
pin equal at every step. With the two-edge rule dropped, the same miter
fails in 4 steps, on ``readback_taken``. A third task proves from
``eif_reset_sync`` that the pin's rule gives the lane that reset, at depth
16. The proofs leave out the first edge after power-up, before the reset
reaches the lane, and they assume both copies start in the same state.
``make lanes3_signoff`` runs the target, and CI does not.

The bench does not check the assertion on the core's write data register
that the timing exception on ``wd_in`` relies on, because it cannot reach
inside the design. That assertion belongs in the RTL.

Running it
----------

The bench is built from the repository root with Verilator 5::

    sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        > build/tb-dev/cells_lvt.v
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module eif_tb \
        -Mdir build/tb-dev/obj -o eif_tb \
        <design.json files> sram/*.sv build/tb-dev/cells_lvt.v \
        model/eif_model_pkg.sv tb/eif_tb.sv
    build/tb-dev/obj/eif_tb +test=chains +period_ns=1

The runs and their plusargs are listed in ``design.json``, and
``signoff run signoff/eif.toml --only design,bench`` builds and runs them
all. The plusarg ``+ahb_wait_states`` lets a run go on past AHB wait states
to find later faults. It still fails the run at the end.

The derivative's bench is built the same way from its copy of the sources,
which ``make lanes3_sources`` writes to ``build/eif_lanes3/src``, with the
files of ``derivatives/lanes3/design.json``. Its model and bench must come
from that copy as well, or the bench gets two lanes against a block of three.
