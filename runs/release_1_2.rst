Releases 1.2, 2.1 and 3.1: commands refused while the core is in reset
======================================================================

The cause
---------

The fabric side of the write and read-back channels ended a busy access as
aborted whenever its two-flop copy of the core's reset state (``core_reset``
in ``eif_ahb_slave``) was high, but it took commands at any time. That copy
falls 1 to 3 fabric cycles after the core's own synchronous reset ends. A
WCOMMAND whose data phase ended in that window raised its request to a core
that was already running. The core copied the command and wrote the entry,
while the fabric saw ``core_reset`` still high one edge later, reported the
write aborted and dropped the request. A second WCOMMAND pipelined behind it
then reached ``eif_access`` while the first write's schedule was still
running, and the write data assertion there stopped the simulation::

    %Error: eif_access.sv:128: Assertion failed in eif_tb.dut.u_access

The same window let the fabric report a read-back aborted that the core had
served. No wrong data was seen there, since the read register is loaded only
on the acknowledge.

The fix
-------

``eif_ahb_slave`` now refuses a WCOMMAND or RCOMMAND write in its address
phase, with the ERROR response and no wait state, while ``core_reset`` is
high (``refused`` gains ``is_command && core_reset``). Every command taken
then commits with the core out of reset, and the abort path is left for a
core reset that starts during an access. The request and acknowledge
handshake already holds a new request until the core has dropped the last
acknowledge, which it raises only at the end of a write's schedule, so the
core never starts a write while the previous one is in flight. A fabric
reset alone drops the request without waiting for the acknowledge. The next
request then rises at the earliest 7 fabric edges (17.5 ns) after the last
edge at which the old one was high: 4 edges of reset, the address phase and
the wait state. The core saw the old request at most 3 core cycles after
that edge, and its write schedule ends 11 core cycles after it starts, so the
old write has ended by 14 ns at 1.0 GHz and by 11.2 ns at 1.25 GHz. The core RTL is unchanged. The interface lists the new ERROR case
and its row in the Resets and accesses table.

The MTU tag change of release 1.1, until then a patch applied to a copy
(``eco/mtu_tags/``), is now in ``rtl/``, ``model/`` and ``tb/``, so all three
new releases build the same RTL and bench, the grade as it is and the
derivative with its lane-count patches. The ECO's scripts and patches stay in
the tree and build, with releases 1.0, 1.1, 2.0 and 3.0, at ``759de10``.

The test
--------

The ``core_reset`` run ends with a sweep of command pairs across the release
of ``core_rst_n`` (``doc/testbench.rst``, also ``+test=reset_command``).
It was written from the interface and the specification without the RTL.
With ``eif_ahb_slave.sv`` of ``759de10`` and everything else as committed, it
fails at the second trial::

    BENCH FAIL offset -3: write of port entry 51 reported aborted after its in_ready bubble (test core_reset, core cycle 9228, time 9227900)

Runs of that RTL one offset at a time, from a scratch copy of the bench that
is not committed, also fired the assertion above at offsets 1 and 2 and
passed at -1, 0 and 3 to 9. With the fixed RTL every trial passes. The first
command is refused up to offset 5 and done from offset 6, the second is done
after 0 to 5 refusals, and neither is ever aborted. Ten seeds of
``+test=reset_command`` pass. The read-back sweep found nothing wrong with
the old RTL either, so the write sweep alone shows the fault.

Sign-off's mutant draw is unchanged by the fix. In release 1.2 the bench
catches 27 of 30 (90%) and 18 of 20 in control logic (90%), the same five
gated-clock survivors as before, and at 0.8 ns 90% and 85% with mutant 105
as before (``doc/testbench.rst``).

Release 1.2, run K1
-------------------

Run K1 is ``make gds NUM_THREADS=8`` from synthesis in an empty build
folder, at the RTL and flow of ``d39905d``, with the derivative's build
beside it, then ``signoff run signoff/eif.toml --record``, the clock report
and the project's checks. The two-lane ECO stage now takes the grade's
settings (hold judged and repaired on the extraction, kept wires cut inside
their own pins joined), since 1.2 is a new implementation and release 1.0's
stage judged hold on placement estimates.

=================  ======  =========  ==================  ========================
Stage              Time    Setup SS   Hold FF             Notes
=================  ======  =========  ==================  ========================
synthesis to pdn   ~1 min  n/a        n/a                 20,837 cells synthesized
placement          127 s
clock tree         97 s
global route       168 s   +187.1 ps  +10.0 ps            no overflow
detailed route     620 s                                  0 violations
ECO stage          1114 s  +203.8 ps  +1.5 ps, then +5.1  11 slew buffers, then 11
                                                          hold endpoints repaired
finish and GDS     79 s
=================  ======  =========  ==================  ========================

Sign-off gave ``SIGNOFF PASS eif: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` and wrote the 16 rows of ``eif``
in ``runs/signoff.csv``. Against release 1.0 (F8):

=====================================  =================  =================
Figure                                 1.0 (F8)           1.2 (K1)
=====================================  =================  =================
setup, func, SS                        +188.8 ps          +203.8 ps
hold, FF                               +5.1 ps            +5.1 ps
cells synthesized                      20,752             20,837
standard cells, routed                 27,152             27,262
power, TT, workload (SRAMs estimated)  92.3 mW            92.2 mW
IR drop VDD / VSS                      0.81% / 0.75%      0.87% / 0.77%
core_clk insertion, SS                 268.3 to 323.0 ps  256.4 to 314.3 ps
core_clk skew, SS / FF                 54.6 / 38.3 ps     57.9 / 41.1 ps
hold buffers                           4.76%              5.08%
SLVT cells                             3.26%              3.24%
=====================================  =================  =================

The clock report (``runs/clock_report_1_2.txt``) and every project check
pass: 12 chains and 6,868 flops shifted, no control output unknown after
reset on the RTL and the final netlist, utilization 55.26%. The worst paths
of each mode and corner are in ``runs/worst_paths_1_2.txt``.

Release 2.1, run K2
-------------------

Run K2 is ``make grade_1250mhz NUM_THREADS=8`` from synthesis in an empty
build folder at the RTL and flow of ``d39905d``, started once K1 had built,
then ``signoff run signoff/eif_1250mhz.toml --record`` with
``CLOCK_PERIOD_PS=800``, the clock report and the project's checks. The
grade's flow is that of release 2.0.

=================  ======  =========  ==================  ========================
Stage              Time    Setup SS   Hold FF             Notes
=================  ======  =========  ==================  ========================
synthesis to pdn   ~2 min  n/a        n/a                 20,837 cells synthesized
placement          166 s
clock tree         118 s
global route       242 s   +48.3 ps   +10.0 ps            no overflow
detailed route     793 s                                  0 violations
ECO stage          1204 s  +51.1 ps   -4.4 ps, then +3.3  9 cells new or changed,
                                                          36 hold endpoints
finish and GDS     91 s
=================  ======  =========  ==================  ========================

Sign-off passed 28 checks and failed one::

    FAIL  gatesim      23 of 24 items passed, 650 s
            fail final/test=scan_hold,seed=11,period_ns=0.8: fails from seed3: BENCH FAIL shift drove too few table writes or lookups to test the hold (test scan_hold, core cycle 3765, time 5785800), after: shift (scan_en 1, test_mode 0), 300 cycles: 31 write bubbles, 6 command writes taken, 73 descriptors taken

The ``scan_hold`` run requires each phase of random pins to take descriptors
in at least a quarter of its cycles, so that the hold of the macros is
tested under lookups. On a netlist with scan chains the ready flops shift
chain data while ``scan_en`` is 1, and ``in_ready`` is low far more often
than in the RTL. The first shift phase took 191 to 198 descriptors on the
synthesized netlists of K1 and K2 and 73 to 102 on their final netlists, so
the quarter (75) was always close there, and K2's final netlist from random
start seed3 fell under it. The run stopped at that check, before its table
and lookup checks. The design was not at fault, and the bench was changed
at ``c548e81``: a phase now runs on, up to twice its length, until its
bubbles and descriptors reach the same minimums. The RTL runs print the
same lines as before. Sign-off was then run again on the three databases
(runs L1 to L3 below).

Against release 2.0 (H1):

=====================================  =================  =================
Figure                                 2.0 (H1)           2.1 (K2)
=====================================  =================  =================
setup, func, SS                        +62.2 ps           +51.1 ps
hold, FF                               +4.4 ps            +3.3 ps
standard cells, routed                 26,928             27,398
power, TT, workload (SRAMs estimated)  114.3 mW           115.0 mW
IR drop VDD / VSS                      1.00% / 0.92%      1.07% / 0.92%
core_clk insertion, SS                 258.0 to 316.4 ps  249.6 to 298.6 ps
core_clk skew, SS / FF                 58.4 / 39.1 ps     48.9 / 28.7 ps
hold buffers                           5.04%              4.87%
SLVT cells                             3.21%              3.20%
mutants, all / control                 90% / 85%          90% / 85%
=====================================  =================  =================

The frozen check holds the grade's ports, pins, pin order and outline to
K1's database with no change. The clock report (``runs/clock_report_2_1.txt``)
and every project check pass: 12 chains and 6,868 flops shifted, no control
output unknown after reset, utilization 55.28%. The worst paths are in
``runs/worst_paths_2_1.txt``.

Release 3.1, run K3
-------------------

Run K3 is ``make lanes3 NUM_THREADS=8`` from synthesis in an empty build
folder at the RTL and flow of ``d39905d``, beside K1 and K2, then ``signoff
run signoff/eif_lanes3.toml --record``, the clock report, the project's
checks and ``make mutant_26``. The derivative's flow is that of release 3.0.

=================  ======  =========  ==================  ========================
Stage              Time    Setup SS   Hold FF             Notes
=================  ======  =========  ==================  ========================
synthesis to pdn   ~2 min  n/a        n/a                 29,671 cells synthesized
placement          198 s
clock tree         311 s
global route       556 s   +136.6 ps  +8.8 ps             no overflow
detailed route     1105 s                                 0 violations
ECO stage          2873 s  +83.0 ps   -1.1 ps, then +4.8  regions balanced (8 delay
                                                          buffers removed, 32
                                                          added), 153 then 6 hold
                                                          endpoints, three routes
finish and GDS     148 s
=================  ======  =========  ==================  ========================

The ECO stage needed three detailed routes against four in F16, and took
48 minutes against 119. Sign-off gave ``SIGNOFF PASS eif_lanes3: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`` and wrote
the 16 rows of ``eif_lanes3`` in ``runs/signoff.csv``. Against release 3.0
(T12):

=====================================  =================  =================
Figure                                 3.0 (T12)          3.1 (K3)
=====================================  =================  =================
setup, func, SS                        +74.0 ps           +113.2 ps
hold, worst of all corners             +4.8 ps            +3.7 ps (SS, from
                                                          ``scan_in[0]``)
cells synthesized                      29,883             29,671
standard cells, routed                 41,914             40,871
power, TT, workload (SRAMs estimated)  141.1 mW           140.7 mW
IR drop VDD / VSS                      0.79% / 0.62%      0.82% / 0.70%
core_clk insertion, SS                 281.7 to 344.1 ps  273.9 to 342.5 ps
core_clk skew, SS / FF                 62.4 / 49.7 ps     68.6 / 52.1 ps
hold buffers                           7.53%              6.62%
SLVT cells                             3.65%              3.72%
mutants, all / control                 90% / 95%          90% / 95%
=====================================  =================  =================

The worst setup path is again a read-back into the read register, now from
lane 0's port level. The worst hold is at SS, from the scan input of chain 0
to its first flop. The ECO stage's last round found no flop or SRAM input
under its 5 ps margin, while sign-off reads 3.7 ps on this path from an
input port. The difference was not traced. The four survivors of the
mutant draw are those of 3.0 (26, 27, 28 and 107). The clock report
(``runs/clock_report_3_1.txt``) and every project check pass: 12 chains and
9,721 flops shifted, no control output unknown after reset, utilization
55.60%. The worst paths are in ``runs/worst_paths_3_1.txt``.

Sign-off again, runs L1 to L3
-----------------------------

Runs L1 to L3 are ``signoff run`` on K1's, K2's and K3's databases with the
bench of ``c548e81`` (the grade with ``CLOCK_PERIOD_PS=800``), three at a
time at 5 threads each, the record compared against the rows that the K runs
wrote. The grade's and the derivative's first try read their source copies
under ``build/``, which still held the bench of ``d39905d``, and the grade
failed the same way as K2. The derivative's was stopped, both copies were
made again (``make grade_sources lanes3_sources``), and both were run again.

======  =======  ======================================================================
Run     Release  Verdict
======  =======  ======================================================================
L1      1.2      ``SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults``
L2      2.1      ``SIGNOFF PASS eif_1250mhz: 30 passed; not applicable: antenna, rebuilt,
                 levels, faults``
L3      3.1      ``SIGNOFF PASS eif_lanes3: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults``
======  =======  ======================================================================

In L2 the first shift phase of ``scan_hold`` on K2's final netlist from
random start seed3 ran 309 cycles to take its 75 descriptors::

    shift (scan_en 1, test_mode 0), 309 cycles: 32 write bubbles, 6 command writes taken, 75 descriptors taken

Every other figure equals the K runs'. Afterwards ``make views_1250mhz`` and
``make views_lanes3`` in the same build folder found every stage up to date
by content at ``8149701``, so the committed RTL and flow are those that
built the three databases.

CI (run B10), ``.ci/run`` with an empty HOME in a fresh clone of
``8149701``, passed in 734 s with L2 and L3 running beside it.

Views
-----

``make views``, ``make views_1250mhz`` and ``make views_lanes3`` wrote the
views of K1, K2 and K3 and read each back. Every one passed:

* The pin orders equal ``views/pin_order.csv`` (831 ports) and
  ``views/pin_order_lanes3.csv`` (1,188 ports).
* The shipped SDC gives the project constraints' worst setup and hold within
  0.001 ps in both modes at SS and FF.
* 2.1's LEF equals 1.2's but for its comment line.

Clean checkout, run F17
-----------------------

Run F17 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``7dcd80c`` with an empty build folder. It built all three releases from
synthesis and signed them off in 6,664 s (1 hour 51 minutes), the
derivative's ECO stage and sign-off being the longest part::

    SIGNOFF PASS eif: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_lanes3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_1250mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to judge there, because the clone lies outside
the folder beside which the locked limits are kept. L1 to L3 in the main
checkout passed it. The record was compared against K's rows and passed in
all three. The clock report, every project check and ``make mutant_26``
passed. ``1_synth.v``, ``9_route.odb`` and ``6_final.odb`` of each release
equal K1's, K2's and K3's byte for byte. The GDS files differ, and their
content was not compared.
