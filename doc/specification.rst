Babahoyo-EIF egress interface table: specification
====================================================

The egress interface table turns a next-hop result into a full egress
descriptor. Each lane takes one 96-bit descriptor per cycle, walks a chain of
up to four egress objects (VRF interface, VLAN sub-interface, LAG, port) in its
own copy of the tables, merges their attributes and delivers a 256-bit merged
descriptor 11 cycles later. Software writes and reads the tables through a
32-bit AHB-Lite slave on the fabric clock. The block is one flat ASAP7 block
at 1.0 GHz with two lanes and 16 SRAM macros.

This document is the plan of record. Port and register behaviour that a
testbench needs is in ``doc/interface.rst``, which this document does not
repeat.

Function
--------

Descriptors
~~~~~~~~~~~

An input descriptor ``in_desc`` has four fields.

========  =======  ==========================================
Bits      Field    Use
========  =======  ==========================================
31:0      hash     flow hash, selects the LAG member
41:32     index    egress interface index, the VRF entry
55:42     length   packet length in bytes, compared with MTU
95:56     handle   packet handle, passed through
========  =======  ==========================================

The merged descriptor ``out_desc`` carries the handle, length and index, the
numbers of the chain's objects and the 165 attribute bits.

=======  ==========  =======================================================
Bits     Field       Value
=======  ==========  =======================================================
39:0     handle      from the input
53:40    length      from the input
63:54    index       from the input
72:64    vlan        VLAN entry read, 0 if the chain skipped the VLAN level
80:73    lag         LAG entry read, 0 if the chain skipped the LAG level
86:81    port        port entry read
90:87    member      LAG member chosen, 0 if the chain skipped the LAG level
104:91   mtu         merged MTU (14 bits)
116:105  vrf_id      merged VRF id (12 bits)
132:117  counter     merged counter index (16 bits)
136:133  dscp        merged DSCP profile (4 bits)
154:137  outer_tag   merged outer tag: TPID select 2, VID 12, PCP 3, DEI 1
169:155  inner_tag   merged inner tag: VID 12, PCP 3
217:170  smac        merged source MAC (48 bits)
223:218  queue       merged queue (6 bits)
235:224  policer     merged policer index (12 bits)
239:236  mirror      merged mirror session (4 bits)
253:240  tunnel      merged tunnel index (14 bits)
255:254  flags       merged flags: bit 254 TTL decrement, bit 255 sample
=======  ==========  =======================================================

The tag sub-fields are packed from the low bit in the order listed. The block
does not interpret them.

Tables and entries
~~~~~~~~~~~~~~~~~~

Every entry is stored as software wrote it. Parity is even: each 64-bit word
of an entry holds one parity bit, at bit 63 of that word, and the 64 bits of a
word XOR to 0 when the word is good. Software computes the parity bits. Bits
marked reserved are stored and covered by parity, and are otherwise ignored.

The parent type is a two-bit code: 1 VLAN, 2 LAG, 3 port. Code 0 means no
parent and is malformed at every level, because every chain ends at a port.

**VRF interface**, 1,024 x 64 bits, indexed by the descriptor's index.

=======  ===========  ==============================================
Bits     Field        Notes
=======  ===========  ==============================================
13:0     mtu
25:14    vrf_id
41:26    counter
45:42    dscp
49:46    mask         bit 46 mtu, 47 vrf_id, 48 counter, 49 dscp
51:50    parent_type  VLAN, LAG or port
60:52    parent       VLAN 1 to 511, LAG 1 to 255, port 0 to 63
62:61    reserved
63       parity
=======  ===========  ==============================================

**VLAN sub-interface**, 512 x 64 bits. Entry 0 is reserved: a pointer to it is
malformed, and a VLAN number of 0 in the merged descriptor means that the
chain skipped the level.

=======  ===========  ==============================================
Bits     Field        Notes
=======  ===========  ==============================================
13:0     mtu
31:14    outer_tag
46:32    inner_tag
49:47    mask         bit 47 mtu, 48 outer_tag, 49 inner_tag
51:50    parent_type  LAG or port
59:52    parent       LAG 1 to 255, port 0 to 63
62:60    reserved
63       parity
=======  ===========  ==============================================

**LAG**, 256 x 128 bits. Entry 0 is reserved like VLAN entry 0. The entry is
exactly full. Its members are port numbers, and member *i* occupies bits
6i+5:6i of the 96 member bits, which are split around the parity bit of
word 0.

=======  =============  ==============================================
Bits     Field          Notes
=======  =============  ==============================================
59:0     members 0-9
62:60    mask           bit 60 queue, 61 policer, 62 mirror
63       parity 0       over bits 63:0
99:64    members 10-15
105:100  queue
117:106  policer
121:118  mirror
126:122  count          members in use, 1 to 16
127      parity 1       over bits 127:64
=======  =============  ==============================================

**Port**, 64 x 256 bits, a full default attribute set with no mask and no
parent.

=======  ===========  ======================
Bits     Field        Notes
=======  ===========  ======================
13:0     mtu
25:14    vrf_id
41:26    counter
45:42    dscp
60:46    inner_tag
62:61    reserved
63       parity 0
111:64   smac
125:112  tunnel
126      reserved
127      parity 1
145:128  outer_tag
151:146  queue
163:152  policer
167:164  mirror
169:168  flags
190:170  reserved
191      parity 2
254:192  reserved
255      parity 3
=======  ===========  ======================

Chain walk
~~~~~~~~~~

Every descriptor reads VRF entry ``index``. The VRF entry's parent type then
picks the next level: a VLAN parent is read next, a LAG parent skips the VLAN
level, and a port parent skips both. A VLAN entry's parent is a LAG or a port.
A LAG entry leads to the port that the member select gives. Every chain ends
with exactly one port read. A skipped level reads nothing, and the pointer
passes through unchanged.

The LAG member select takes ``member = hash mod count`` over the full 32-bit
hash, and reads port ``members[member]``.

Merge
~~~~~

Each attribute field takes its value from the nearest level on the chain that
was read, carries that field and has the field's mask bit set, in walk order
VRF, VLAN, LAG. The port entry fills every field that no earlier level set.
For example, with a VRF entry that sets only DSCP and a VLAN entry that sets
MTU and the outer tag, the merged MTU is the VLAN's, DSCP is the VRF's, and
all other fields are the port's.

Errors and flags
~~~~~~~~~~~~~~~~

An entry is in error when any of its words fails parity or it is malformed.
Each error has a kind.

=====  ==================  ===========================================================
Kind   Name                Case
=====  ==================  ===========================================================
1      parity              a word of the entry XORs to 1
2      parent type         VRF parent type 0, or VLAN parent type 0 or 1
3      pointer range       parent bits set above the parent table's range
4      reserved entry      a VLAN or LAG parent pointer of 0
5      member count        a LAG count of 0 or above 16
=====  ==================  ===========================================================

Only entries that the chain reads are checked. When one of them is in error,
``out_parity_error`` is set, ``out_mtu_exceeded`` is clear, and bits 255:64 of
``out_desc`` are zero, so no attribute from a damaged chain leaves the block.
Handle, length and index are kept. Because the first entry in error can send
the walk to an arbitrary entry, the tables read after it are not defined, and
no field depends on them.

Otherwise ``out_mtu_exceeded`` is set when the frame that the rewrite block
sends is longer than the merged MTU. The rewrite block pushes the merged VLAN
tags into the frame, 4 bytes each, so from release 1.1 on the flag is set
when

    length + 4 * (number of tags pushed)  >  merged MTU

The outer tag counts as pushed when its TPID select (``outer_tag`` bits 1:0)
is not 0, and the inner tag when its VID (``inner_tag`` bits 11:0) is not 0.
The sum is taken in 15 bits, so a length near the 14-bit top can't wrap. A
frame equal to the MTU is not exceeded. For example, with a merged MTU of
1500, an outer tag with TPID select 1 and an inner tag with VID 100, a length
of 1492 gives a frame of 1500 and no flag, and 1493 gives 1501 and the flag.
With the same tags and an MTU of 16,383, a length of 16,380 gives 16,388 and
the flag. Release 1.0 compared ``length`` alone with the merged MTU.

The error capture register records the first descriptor in error to leave the
block. Its table and kind are those of the first entry in error in walk order,
and within one entry the lowest kind number applies. When several lanes
deliver a descriptor in error in the same cycle, the lowest lane is captured. The index is
the number of the entry in error in its table. Later errors are not recorded
until software clears the capture.

Throughput, latency and ordering
--------------------------------

Each lane accepts one descriptor per cycle and delivers it exactly 11 cycles
after acceptance. A descriptor accepted at rising edge *n* is presented on the
outputs from edge *n+11* to edge *n+12*. Descriptors of one lane leave in the
order they were accepted. The outputs have no ready signal, because the
rewrite block takes every cycle, so nothing in the pipeline stalls.

A table write makes ``in_ready`` low on every lane for one cycle and costs each
lane exactly one descriptor. A read-back never lowers ``in_ready``. Sustained
throughput is therefore 100% of the cycles less one per table write.

Pipeline
--------

Each level has one address cycle, which ends at the edge at which that level's
macros sample address and enables, and one read cycle, which ends at the
capture register. Only the macro bank that the pointer selects gets ``ce_in``.
Each stage carries a read bit for each level, which qualifies that level's
capture load, parity check and merge.

=====  =====  ==============================================================
Edge   Stage  Work
=====  =====  ==============================================================
E0     IN     ingress register, hash residues start
E1     A1     VRF bank decode and address
E2     R1     VRF read, 4:1 bank select, capture
E3     A2     VRF parity and merge, VLAN address from the VRF parent
E4     R2     VLAN read, 2:1 bank select, capture
E5     A3     VLAN parity and merge, LAG address from the nearest parent
E6     R3     LAG read, capture, residue select by the count as read
E7     S      LAG parity and merge, member select, port number register
E8     A4     port address from the member or the nearest parent
E9     R4     port read, capture
E10    M1     port parity, port fills the remaining fields
E11    M2     MTU compare, flags, output register
=====  =====  ==============================================================

The latency bound is 13 cycles, so two cycles are held in reserve for timing.
The hash residues modulo 3, 5, 7, 9, 11, 13 and 15 are computed over stages A1
to R3, and the even moduli are composed from them and the low hash bits (for
example, hash mod 12 from hash mod 3 and hash mod 4). The LAG's count is
taken straight from the macro's read data in R3 to pick its residue into the
R3 register, so stage S holds only the 16:1 member select ahead of the port
number register. With both 16:1 selects in S, placed timing at the slow corner
left 7 ps of slack with ideal clocks, less than the tree's skew.

Macros
~~~~~~

Each lane has its own copy of the four tables: VRF banks 0 to 3 (index bits
9:8 pick the bank), VLAN banks 0 and 1 (pointer bit 8), one LAG macro and one
port macro. A copy is six ``fakeram_256x64``, one ``fakeram_256x128`` and one
``fakeram7_64x256``, each behind its wrapper (``eif_sram_256x64``,
``eif_sram_256x128``, ``eif_sram_64x256``). Writes go to every copy at the
same edge.

The kit's simulation models of the first two macros OR the write data into
the stored word, and the third has only an empty stub. The project's own
models in ``sram/`` overwrite the word, return the old word on a read in the
same cycle as a write to it, and drive ``rd_out`` unknown after a cycle
without ``ce_in``. Every simulation uses them.

Table access
------------

Writes and read-backs have separate command registers and separate crossings,
so a read-back that waits for a slot never holds up a write.

Write sequence
~~~~~~~~~~~~~~

Software fills the write data words and then writes the write command. The
write request crosses to the core clock by a four-phase level handshake
through two-flop synchronizers. The command and data registers take no reset
and are held while the write is busy. At the first core edge C at which the
core sees the request high, having seen it low, and the previous write has
ended, it copies the command and the data into its own registers and drops
``in_ready`` on every lane for the cycle that ends at edge T = C+1. Nothing is
accepted at T.

The macros of the written table, in every copy, sample the write at edge T+k,
with k = 1, 3, 5 and 8 for the VRF, VLAN, LAG and port tables. Their
``ce_in``, ``we_in`` and ``addr_in`` registers load at T+k-1. This is exactly
the edge at which the descriptor accepted at T would have read that table, so
a descriptor accepted before the bubble sees the old entry and one accepted
after it sees the new one.

The core's write data register is loaded at C and is held until the next
write command, at least one edge after the write edge. The ``wd_in`` paths
therefore have two cycles for setup, and their hold check can sit one cycle
before the launch edge (``set_multicycle_path -setup 2`` and ``-hold 2``). The
testbench checks this with an assertion on the write data register. Address,
``ce_in`` and ``we_in`` keep single-cycle timing.

The core raises the write acknowledge at T+k+1, one edge after the write
edge. The write ends at T+k+1 or T+7, whichever is later, whether or not its
request is still high, so the next write's C comes at T+k+2 or T+8, whichever
is later, at the earliest. T+7 is the last edge of the write schedule, which
runs that long for every table. The fabric side ends the access when it sees
the acknowledge, drops the request, and is free for the next write once the
acknowledge has fallen.

Read-back sequence
~~~~~~~~~~~~~~~~~~

A read-back names a table, an index and a copy. The core copies the command at
the first edge at which it sees the read request rise, once the previous
read-back has ended (its data loaded or its slot request dropped). It then
waits for a free slot at that table's address stage in the selected lane: a
cycle in which no descriptor of that lane reads that table at that edge and no
write samples that table. An idle cycle, a descriptor whose chain skips the
level, and a write bubble for another table all give a slot. The slot drives
the selected bank with the read-back index and carries a read-back marker
through the stage registers. The marker forces the capture, and the raw entry
is copied into the core's read register, which is held until the request
falls. The core then raises the read acknowledge, and the fabric side copies
the read register into the read data words.

Under unbroken traffic whose chains read the named table, and with no writes,
a read-back waits, and the status register shows it busy. A read-back that
meets a write to the same entry returns the old or the new value: the order of
the two is free.

Clocks, resets and modes
------------------------

==========  ==========  ======  ======================  ===================
Clock       Port        Period  Uncertainty setup/hold  Enters
==========  ==========  ======  ======================  ===================
core_clk    core_clk    1.0 ns  30 ps / 10 ps           southwest corner
fabric_clk  fabric_clk  2.5 ns  75 ps / 10 ps           north edge
==========  ==========  ======  ======================  ===================

In ``func`` both clocks run continuously. Behaviour with ``fabric_clk``
stopped is not specified.

The clocks are asynchronous to each other. Only single-bit levels cross
between them, each through a two-flop synchronizer: the write and read
requests and the error clear to the core, and the write and read
acknowledges, the error-valid bit and the core's reset state to the fabric.
The core has no copy of the fabric reset, because it reacts to the requests
alone.
The command, write data, read register and error capture words cross as held
data whose load follows one of those synchronized levels.

Core reset
~~~~~~~~~~

``core_rst_n`` is asynchronous. It passes a two-flop synchronizer with
asynchronous assertion and then two plain flops in series. The second plain
flop's output is the core domain's synchronous reset, so every core flop sees
assertion and release at the same edge, and a synchronizer output that goes
metastable on an asynchronous assertion has a full cycle to settle before it
fans out. ``in_ready`` is the lane's ready flop ANDed with the synchronizer's
asynchronously asserted output, so it falls as soon as the pin falls, with or
without a clock. Inside the block a descriptor is accepted on ``in_valid`` and
the ready flop, never on the gated port, and any descriptor taken in the
cycles before the synchronous reset arrives is flushed by it.

A core reset alone flushes both pipelines, clears the error capture, keeps
every table entry and ends a pending access: the fabric side sees the core's
reset state through its synchronizer, completes that access with the
aborted status and drops the request. Because the core's request detectors
reset to "request seen high", a request still high when the core reset ends
is never executed. The fabric's copy of the reset state falls up to 3 fabric
cycles after the core's own reset ends, and the core can run a command in
that time. The slave therefore refuses a WCOMMAND or RCOMMAND write with the
ERROR response while its copy is high. A command that it takes is aborted
only by a core reset that its copy did not yet show at the address phase,
either one that starts later or one that began in the few cycles that the
copy takes to rise. A write whose bubble has passed when the reset arrives is
either done in every copy or in none, since all core flops reset at one edge.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` is released in step with ``fabric_clk``, as AHB requires, and
is the fabric domain's synchronous reset directly, so the slave can take a
transfer in the first cycle after release. A fabric reset alone leaves lookups
running and the tables unchanged. It clears both request flops, and the core
reacts to a request that falls before its access is done:

* a read-back that has not taken its slot is abandoned;
* a write whose request the core has seen, and a read-back that has taken its
  slot, complete in the tables and the read register, but raise no
  acknowledge;
* the core takes a new command only once it has seen the request low, and
  starts it only once the access that was running in that channel has ended.

After a fabric reset each fabric channel ignores its acknowledge until it has
seen it low, so an access completes once, with its own words, and nothing is
replayed. A command written in that interval is held, and its request is
raised once the acknowledge is low. Because the core ties every acknowledge to
a request that stayed high from acceptance to completion, an old access can
never complete a new command, however long it waits for its slot. The plan
first had the core watch a synchronized copy of the fabric reset, which
covered this only while the reset outlasted the access, and a read-back can
wait without bound.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

======================  =================  =========================================================
Reset                   Minimum low time   Derivation
======================  =================  =========================================================
core_rst_n              16 core cycles     2 synchronizer and 2 plain flops to reach every core
                                           flop (4 cycles), then up to 3 fabric cycles (7.5 ns) for
                                           the fabric side to see the core's reset state, rounded up
fabric_rst_n            4 fabric cycles    the request must stay low for at least 2 core cycles
                                           after the core's two synchronizer flops to be seen low,
                                           which 2 fabric cycles give, doubled for margin
both together           16 core cycles     each at least its own length, over overlapping spans
======================  =================  =========================================================

Test mode and scan
~~~~~~~~~~~~~~~~~~

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both clock ports run at 100 MHz and ``scan_en`` and ``test_mode``
are 1. Every flop but the two of the core reset synchronizer resets
synchronously or not at all, so it can become a scan flop (ASAP7's scan flop
has no asynchronous reset). Flops are swapped to ``SDFHx1`` after synthesis
and the chains are stitched by placement order. Core and fabric flops never
share a chain, and a chain holds at most about 1,200 flops. The first flop of
each two-flop synchronizer and both flops of the core reset synchronizer stay
out of the chains, and the second flops are on them. In ``test_mode`` the core reset synchronizer is
bypassed from the pin. The clock gates' test enable is ``scan_en``.

While ``test_mode`` or ``scan_en`` is 1, every SRAM's ``ce_in`` and
``we_in`` are held at 0, so a scan shift of random data writes no table entry
and draws no array power. The first edges after a shift can't write either,
since the registers behind the enables still hold shifted data until the core
reset clears them. A tester therefore lowers ``scan_en``, applies
``core_rst_n`` (and ``fabric_rst_n``) for their minimum lengths with
``test_mode`` still 1, and only then lowers ``test_mode``. The tables keep
their contents across a test, and lookups afterwards return the entries
written before it. Because the macros are idle in ``shift``, their
``addr_in`` and ``wd_in`` pins carry no hold requirement in that mode.

Clock gating
~~~~~~~~~~~~

Clock gates are integrated clock-gating cells behind ``eif_clock_gate``. Valid
bits, ready flops, the access engine's control and every SRAM clock pin stay
on the free-running clock, since ``ce_in`` already saves the macros' power.
Only data registers are gated. A gate latches its enable while the clock is
low, so a group is clocked at a rising edge exactly when its enable was high
in the cycle that the edge ends. The groups and their enables:

=========================  ========================================  ==============================================
Group                      Gated clock                               Clocked at the edge that ends a cycle in which
=========================  ========================================  ==============================================
lane stage *s* (0 to 11)   ``lanes[L].u_lane.stage_clk[s]``          a descriptor moves into stage *s* (for stage 0,
                                                                     one is accepted), or the core reset is asserted
level write address        ``lanes[L].u_lane.u_LEVEL.write_clk``     a write to that table loads its address
                                                                     registers (edge T+k-1), or the core reset is
                                                                     asserted
level capture              ``lanes[L].u_lane.u_LEVEL.capture_clk``   that level's macros were read by a lookup or a
                                                                     read-back slot in the cycle before, or the core
                                                                     reset is asserted
write copy                 ``u_access.write_copy_clk``               the core starts a write (edge C)
read copy                  ``u_access.read_copy_clk``                the core starts a read-back
read register              ``u_access.read_data_clk``                a read-back's entry leaves its capture register
write data word *i*        ``u_ahb_slave.wdata_words[i].word_clk``   an OKAY write to WDATA\ *i* completes
write and read command     ``u_ahb_slave.write_command_clk``,        an OKAY write to WCOMMAND or RCOMMAND completes
                           ``u_ahb_slave.read_command_clk``
read data words            ``u_ahb_slave.rdata_clk``                 the fabric side completes a read-back
=========================  ========================================  ==============================================

LEVEL is ``vrf``, ``vlan``, ``lag`` or ``port``, and L is the lane. "The core
reset is asserted" means the core domain's synchronous reset, the second plain
flop after the synchronizer (``lanes[L].u_lane.rst``).

In normal operation this gives exact edge counts. A descriptor clocks each of
its lane's twelve stage groups once, at edges E0 to E11, and the capture group
of every level that its chain reads once (VRF at E2, VLAN at E4, LAG at E6,
port at E9). A read-back clocks the capture group of its level in the copy it
reads, then the read register, then the fabric's read data words, once each.
A table write clocks the write copy once, the write address group of its table
once in every lane, and no other lane group. Twelve edges after its last
descriptor an idle lane's data clocks have stopped, and they stay stopped
until the next descriptor, access or reset.

While the core reset is asserted every lane group is clocked at each edge, so
the data registers take the flushed pipeline's values instead of holding old
ones, and the access engine's groups are not clocked. No group is clocked at
the edges after the reset is released until a descriptor or an access starts,
because the valid bits, read bits and request detectors leave reset inactive.
With ``scan_en`` high every gate is open, which scan shift needs.

Floorplan and clocking
----------------------

The block has two lanes. Trial synthesis gave 20,588 cells at two lanes and
29,799 at three, so three came nearer the planned 46,000, but a clock tree
trial on the three-lane outline reached 607 ps of insertion delay against 350
(``runs/lane_count.rst``, ``runs/cts_trial_lanes3.rst``), and the plan takes
three lanes only when that trial meets the target.

The outline is a rectangle of about 1.6:1, long side east-west, sized from 53%
utilization of the core by cells, taps and macros. With two lanes the macros
take 14,348 um2 (six 16.72 x 42 um, one 16.72 x 84 um and one 33.25 x 46.8 um
a copy). The first estimate of 7,000 um2 of standard cells gave a core of
about 40,300 um2, near 253 x 158 um. At RTL freeze the outline was sized from
the synthesized area (3,761 um2 of cells) and fixed: core 234.954 x
146.610 um inside a margin of 2.16 um, die 239.274 x 150.930 um
(36,114 um2). The routed block of run F8 fills 55.3% of that core with
4,502 um2 of cells, 188 um2 of taps and the macros, after the tree, hold
buffers and repair added 20% to the synthesized cell area.

Each lane's copy is one macro row in data-flow order from west to east: VRF
banks 0 to 3, VLAN banks 0 and 1, LAG, port. Lane 0's row sits on the south
edge and lane 1's on the north edge. Macros are paired face to face, the
western one mirrored (MY) and the eastern one in R0, across a channel of about
10 um that holds that level's bank select, capture register and address
logic. The LAG macro is 84 um tall, so the northern row swaps LAG and port
within its last pair to keep the two LAGs at different x positions.
Ingress registers and the first hash stages sit at the west end beside the
input pins, merge and output registers at the east end beside the output
pins, and the AHB slave and access engine at the north edge below the AHB
pins.

``core_clk`` enters at the southwest corner. The targets are at most 350 ps
of insertion delay and 80 ps of skew, SRAM pins counted, at the slow and at
the fast corner, and at most 60 ps of clock slew at the registers at the
typical corner. Registers on port paths must also lie within 50 ps of the
mean arrival, since the port budgets count from it.

The least insertion delay that the outline allows follows from the distance.
The farthest sink lies about 380 um from the clock pin (Manhattan), and a
repeated ``BUFx16f`` (SLVT) line takes about 0.42 ps/um at SS, measured as
27 to 29 ps per 65 um step on the trunk of run R3. With one leaf driver of
about 30 ps at the end, no tree can do better than about 190 ps. Branching
costs the rest: each level drives four to ten loads spread over its region
instead of one.

The tree is built from that. Every register hangs below one leaf driver: a
copy of its clock gate for each group of at most 16 of its registers within
36 um (half-perimeter), a leaf buffer for free-running registers, or a
buffer beside an SRAM clock pin. Gated and free-running registers are
therefore one leaf driver below the tree alike, and the SRAM pins, at 25 fF
each, get their own drivers sized and timed with the rest.

The clock slew at the registers depends mostly on the leaf nets, which the
global router keeps on the signal layers, so they are routed on M2 and M3
(46 and 36 ohm/um). In run F4 one group of 16 registers was driven from
32 um away and reached 64 ps at TT, and in run F6 a group of 24 registers on
62 um of M2 and M3 reached 63.9 ps. Each leaf driver is therefore placed at
the middle of its group, groups hold at most 16 registers within 36 um, and
a driver that legalization leaves more than 22 um from a sink hands half its
group to a copy of itself. The drivers are then held in place while the
delay buffers beside them are legalized. Three levels of buffers group the
leaf drivers by location, and a trunk runs north along the west end and then
east to the root. Delay buffers go only in front of early leaf drivers, up
to the latest register.

The budget at SS has two ends, the latest register and the latest SRAM clock
pin, since the SRAM pins hang one buffer below level 1 like the leaf drivers.
Each row is a stage's delay with the late derate, counted from its input to
the next stage's input, wire included:

==========================================  ===========  ============  ===========  ===========
Level                                       Cells        Budget (ps)   R3 (ps)      F8 (ps)
==========================================  ===========  ============  ===========  ===========
pin and trunk, 196 um in four steps         4 BUFx16f    100           115.4        96.2
root, four branches across the core         BUFx16f      35            34.8         29.6
level 3, four branches                      BUFx16f      55            51.3         50.5
level 2, four branches                      BUFx16f      45            41.1         39.8
level 1, up to 12 leaf drivers in 100 um    BUFx12f      40            31.3         38.4
leaf driver, up to 16 registers in 36 um    ICGx5        45            28.5         n/a
SRAM clock buffer and its 25 fF pin         BUFx4f       70            n/a          68.5
delay buffers of an early branch            BUFx2 (LVT)  15            33.9         none
latest register                                          335           338.1        311.6
latest SRAM clock pin                                    345           n/a          323.0
==========================================  ===========  ============  ===========  ===========

R3 (``runs/clock_tree.rst``, global-route parasitics) was built with up to
ten leaf drivers a level-1 buffer and up to 24 registers in 50 um a leaf,
before the leaf changes above. The F8 column is the extracted clock path at
SS with the late derate to F8's latest sink, the clock pin of VLAN bank 1 in
lane 0, whose buffer takes 68.5 ps. About 50 ps of that is the BUFx4f driving
the macro's 25 fF pin and the rest is the wire in front of it. F8's latest
register arrives at 311.6 ps (``lanes[0].u_lane.u_vlan.entry[61]``).

The trunk row follows its steps, 24 to 25 ps each at SS, so it was lowered
from 120 to 100 ps when the SRAM row was added. The leaf and level-1 rows
are what a full leaf of 16 registers and a full level-1 net of twelve
drivers over 100 um take, 43 to 47 ps and about 49 ps at SS, rather than
the lighter groups of R3. A BUFx12f at each SRAM pin would take about 20 ps
less than the BUFx4f, and is the first change to make if a later tree needs
the room. Balancing counts 22 ps a delay buffer, its delay at TT, while one
takes 31 to 34 ps at SS, so a branch with one delay buffer can end up to
about 12 ps after the latest unbalanced one. The row of 15 ps covers one
such buffer. Two on one branch would overshoot by about 22 ps, and F8 has
none on its latest paths. Tree cells are SLVT, which took 57 ps off the same
structure in LVT.

Extracted after detailed routing, F8's core_clk arrives at 268.3 to
323.0 ps at SS with 54.6 ps of skew, and at 185.8 to 224.1 ps at FF with
38.3 ps, SRAM pins counted. These are the late-derated arrivals at every
sink, so the skew carries the late derate at both ends, and sign-off's own
skew figure, which removes the common path's pessimism, is 37.9 ps. That
leaves 27 ps of insertion delay and 25 ps of skew under the targets at SS.
The clock slew is at most 38.4 ps at TT, at the SRAM pin above, and 55.3 ps
at SS and 29.4 ps at FF at the same pin, where no target applies
(``runs/clock_report.txt``). fabric_clk reaches its 587 registers at 143.6
to 176.6 ps at SS and 91.3 to 114.9 ps at FF, with 33.0 and 23.6 ps of skew
and at most 36.2 ps of slew at TT.

The plan's double width for the trunk is not used, because the kit's rule
M6.W.3 allows no M6 or M7 wire at an even multiple of the minimum width and
the technology LEF's width table has none. The trunk keeps the minimum width
at double spacing.

The power grid follows the rails on M1 and M2, with straps on M5, M6 and M7,
and the chip's M8 and M9 grid over the block carries the supply pins. The SRAM
supply stripes on M4 are crossed by M5 straps. Signals route on M1 to M7.

Budgets
-------

Times are at the slow corner with 5% OCV, 80 ps of skew and the macros' 10%
derate (clock to ``rd_out`` 218 ps, so 240 ps; setup and hold 50 ps, so 55 ps).

=========================  ==================================================================  =============
Path                       Terms (ps)                                                          Total of 1000
=========================  ==================================================================  =============
read cycle                 clock to rd_out 240, wire and bank select 160, setup 30,            540
                           uncertainty 30, skew 80
address cycle A1 to A3     clock to Q 90, decode and wire 160, hold buffers 90,                505
                           macro setup 55, uncertainty 30, skew 80
member select S            clock to Q 90, one 16:1 select 260, wire 60, setup 30,              550
                           uncertainty 30, skew 80
residue select R3          clock to rd_out 240, count decode and 16:1 select 260, setup 30,    640
                           uncertainty 30, skew 80
=========================  ==================================================================  =============

Macro input hold at the fast corner (55 ps derated) is met by buffers on
address, ``ce_in`` and ``we_in`` and by the ``wd_in`` exception on the data
pins. Hold buffers must stay under 10% of standard-cell area, with about 2%
expected at the macro inputs and 2% on shift paths. SLVT cells are at most 32%
of cells. Static IR drop is at most 3% per rail, with 1.2 mW per 256x64 macro
and 2.4 mW per 256x128 or 64x256 macro at full read rate. Run F8 measured
hold buffers at 4.76% of standard-cell area, SLVT at 3.3% of cells, and a
drop of 0.81% on VDD and 0.75% on VSS at 92.3 mW (TT, workload, SRAM powers
estimated).

Speed grade of 1.25 GHz
-----------------------

Release 2.2 is the block for the chip's faster grade, with ``core_clk`` at
0.8 ns. Its function and cycle behaviour are those of release 1.3: 11 cycles
of latency, one descriptor per lane per cycle, and the MTU check that counts
the pushed tags. Its outline, pins, pin order, SRAMs and corner clock entry
are those of release 1.3, so it drops into the same place in the pipe. It is
implemented again from synthesis with the same flow scripts, selected by
``SPEED_GRADE=1250mhz``, and signed off as ``eif_1250mhz``.

Period and budgets
~~~~~~~~~~~~~~~~~~

The core-clock port budgets keep their share of the period, because the
next-hop stage and the rewrite block are retimed with the chip's grade. The
fabric clock, the AHB-Lite and interrupt budgets and scan shift do not change.

=========================================  ==============  ==============
Item                                       1.0 and 1.1     2.0
=========================================  ==============  ==============
``core_clk`` period in ``func``            1.0 ns          0.8 ns
``core_clk`` uncertainty, setup and hold   30 ps, 10 ps    30 ps, 10 ps
west ``in_*``, input and output            400 ps (40%)    320 ps
east ``out_*``, output                     500 ps (50%)    400 ps
scan ports on core flops in ``func``       250 ps (25%)    200 ps
crossing bound, both modes                 1.0 ns          0.8 ns
SRAM power at full read rate               1.2, 2.4 mW     1.5, 3.0 mW
=========================================  ==============  ==============

The SRAM powers are per 256x64 macro and per 256x128 or 64x256 macro, scaled
with the clock. The constraint files take the core period from the flow's
``CLOCK_PERIOD_PS`` and derive the three port budgets and the crossing bound
from it, so both grades share one set of constraints.

Reset lengths stay as specified. The core reset's 16 cycles are 12.8 ns at
0.8 ns, which still cover the 4 core cycles to reach every core flop and the
7.5 ns for the fabric side to see the core's reset state. The fabric reset's
4 fabric cycles (10 ns) are far longer than the 4 core cycles (3.2 ns) that
the core needs to see a request low.

Cycle budget at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~

The terms are those of the budgets above, at the slow corner with 5% OCV, the
macros' 10% derate and 80 ps of skew. The 80 ps cover the spread of the
late-derated arrivals (55.3 ps in release 1.1) and the early derate of the
capture clock after common-path credit, about 65 ps in all. Two columns are
measured at SS with the 0.8 ns constraints on an extraction: release 1.1's
routed database, which shows what a layout made for 1.0 ns leaves at the new
period, and the grade's own routed database before its ECO stage (run H1).

=============================  ====================================================  ========  ===========  ===========
Path                           Terms (ps)                                            Total     1.1 at       2.0, H1
                                                                                     of 800    0.8 ns (ps)  (ps)
=============================  ====================================================  ========  ===========  ===========
read cycle, each level         clock to rd_out 240, wire and bank select 160,        540       +307.4       +296.4
                               setup 30, uncertainty 30, skew 80
address cycle, parent pointer  clock to Q 90, decode and wire 160, hold buffers      505       +166.2       +225.4
to the next table's address    90, macro setup 55, uncertainty 30, skew 80
residue select R3              clock to rd_out 240, count decode and 16:1 select     640       +145.3       +130.2
                               260, setup 30, uncertainty 30, skew 80
member select S                clock to Q 90, one 16:1 select 260, wire 60,          550       above        +164.8
                               setup 30, uncertainty 30, skew 80                               +158
hash residue A1 to R3          clock to Q 90, one 6-bit partial sum 350, wire 60,    640       +33.2        +83.0
                               setup 30, uncertainty 30, skew 80
port parity M1                 clock to Q 120 (loaded), 256-bit parity and flags     720       not among    +62.2
                               400, wire 60, setup 30, uncertainty 30, skew 80                 the worst
MTU compare with tag sum M2    clock to Q 90, tag detect, 4-bit sum and 15-bit       720       -59.4        +145.3
                               compare in 12 levels 460, wire 30, setup 30,
                               uncertainty 30, skew 80
stage clock gate enable        launch at a late leaf 50 after the gate's clock,      660       +6.5         +138.3
                               clock to Q 70, reset or valid fanout to the lane's
                               gate copies 480, gate setup 45, uncertainty 30,
                               common-path credit -15
east output ``out_*``          clock to Q 90, output buffer and wire 80,             650       +88.6        +141.4
                               budget 400, uncertainty 30, leaf after the mean
                               50
west input to a flop           budget 320, input buffer and wire 60, setup 30,       470       not among    not among
                               uncertainty 30, leaf before the mean 30                         the worst    the worst
west input to a stage gate     budget 320, input buffer and wire 60, gate setup      530       +128.2       +156.0
                               45, uncertainty 30, gate clock before the mean 75
=============================  ====================================================  ========  ===========  ===========

The SRAM terms rest on the macros' typical-only views with the
specification's 10% derate, so those rows are estimates. The kit's own cells
are about 1.5 times slower at SS than at TT, and at that ratio the clock to
``rd_out`` would be about 325 ps, which would leave the residue select R3
about 45 ps of its 130 ps.

Release 1.1 placed the MTU compare as an ECO into the gaps of the 1.0
layout, where its 12 gates were left in small LVT cells far apart, and at
0.8 ns it is 59 ps short. Synthesized with the rest of the lane, the
netlist is the same (ABC gives the same mapping for 0.8 ns as for 1.0 ns),
but placed and repaired at 0.8 ns the compare keeps +145.3 ps, so the tag
count stays in M2. The grade's worst path is the port parity in M1, the
256-bit parity tree behind the port capture register, at +62.2 ps. The hash
residue comes next at +83.0 ps. Its fallback, should it be needed, is to move
part of a partial sum into the next of its four stages.

A stage gate is a copy of the clock gate beside its registers, driven from a
level-1 buffer, so its clock arrives about 50 ps before the latest
registers, and the gate's enable setup at SS is 41 to 60 ps. The worst
enable is the core reset term, which fans out from one flop across both
lanes, at +138.3 ps. Release 1.1 had +6.5 ps on this path because its repair
saw 1.0 ns. The fallback would be SLVT cells on the enable cone, then an
enable taken from the stage registers one cycle earlier, both within 11
cycles. The east outputs keep +141.4 ps. The time inside the block for
``out_*`` falls by 100 ps (from 500 to 400 ps), so the output registers must
stay near the east edge as in release 1.0.

No RTL change was needed. If a later change were to push a path past its
budget, such as the compare, where the tag count can be taken one stage
earlier in M1, the change would be made as a patch on release 1.1's RTL that
keeps the latency at 11 cycles.

Clocking and hold
~~~~~~~~~~~~~~~~~

The clock structure is release 1.0's and is rebuilt on the grade's placement
with the same settings. Its insertion delay does not depend on the period:
release 1.1 arrives at 268.4 to 323.7 ps at SS with 55.3 ps of skew, so the
level budget above stands, and the targets of 350 ps and 80 ps are unchanged.
At 0.8 ns the insertion delay is 40% of the period. Within the core clock
only the skew and the 5% derate on the parts of the launch and capture paths
that they do not share enter a path, which the skew term of the budget
covers, and the port budgets count from the mean arrival.

Hold is checked as before at SS and FF. Setup repair at 0.8 ns upsizes
drivers on the same address and read-data paths whose hold at the SRAM pins
needs buffers at FF (55 ps derated), so hold at FF is judged again after
every repair, and the ECO stage of the grade judges it on the extraction of
the routed block. The crossings keep their bound of one core period in both
modes, 0.8 ns. A set_max_delay that ignores clock latency takes no clock
uncertainty, so a crossing has the bound less its capture flop's setup.
Release 1.1's worst crossing, into the core reset state's synchronizer on
the fabric side, is 340.4 ps long against 766.9 ps (800 ps less 33.1 ps of
setup), 426.5 ps inside the bound.

Power
~~~~~

Sign-off's power is that of the workload run on the final netlist at TT,
with the Liberty views' power of every cell and macro, and the
specification's full-rate SRAM power added to each macro. Release 1.1 draws
92.4 mW so (an estimate, since the SRAM views are typical only), of which
69.6 mW in the SRAMs: their views' own power on the workload and the 24 mW
of the specification's figures. At 1.25 GHz the added figures come to 30 mW
(twelve macros at 1.5 mW, four at 3.0 mW), and nearly all the rest is on the
core clock and scales with it, so about 115 mW is expected. The static drop
of release 1.1, 0.82% on VDD and 0.76% on VSS, grows to about 1.0% on each
rail, against the limit of 3%.

Three-lane derivative (release 3.2)
-----------------------------------

Release 3.2 is the block with three lanes and 24 SRAMs at 1.0 GHz. Its
function and cycle behaviour are those of release 1.3: 11 cycles of latency,
one descriptor per lane per cycle, and the MTU check that counts the pushed
tags. The three lanes come nearer the planned size than two (29,907 cells at
its first synthesis against 20,715 for release 1.1). The derivative has its
own outline, floorplan, pins and clock tree, and is implemented from
synthesis with the same flow scripts, selected by ``LANES=3`` and
built in ``build/eif_lanes3``. It is signed off as ``eif_lanes3``.

Ports and pin order
~~~~~~~~~~~~~~~~~~~

The ports are those of ``doc/interface.rst`` with L = 3, so ``in_valid``,
``in_ready``, ``out_valid``, ``out_mtu_exceeded`` and ``out_parity_error``
have 3 bits, ``in_desc`` 288 and ``out_desc`` 768. The scan ports stay at 12
chains. Every budget and load is that of release 1.0.

Each lane's pins lie on its own third of the west and east edges, lane 0 to
the south, beside that lane's macro row.

==========  ========================================================  ==========================
Edge        Order, south to north (west and east) or west to east      Span (die y or x, um)
==========  ========================================================  ==========================
west        ``core_clk``, ``core_rst_n``                              2.2 to 4.2
west        lane l: ``in_valid[l]``, ``in_ready[l]``,                  10.2 + 56.9 l to
            ``in_desc[96l]`` to ``in_desc[96l+95]``                    65.1 + 56.9 l
east        lane l: ``out_valid[l]``, ``out_mtu_exceeded[l]``,         3.2 + 59.6 l to
            ``out_parity_error[l]``, ``out_desc[256l]`` to             60.7 + 59.6 l
            ``out_desc[256l+255]``
north       AHB inputs, ``fabric_clk``, AHB outputs, ``irq``, over    x 108.5 to 128.5
            the gap in the lane 2 row
south       ``scan_en``, ``test_mode``, then ``scan_in[k]``,           x 109.8 to 286.8
            ``scan_out[k]`` for k = 0 to 11, from 30 um east of the
            clock entry and outside the pin channels
==========  ========================================================  ==========================

That gives 777 pins on the east edge in 178.7 um, about 4.8 M4 tracks a pin.

Registers and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is unchanged. The copy field of RCOMMAND (bits 17:16) takes
0, 1 or 2, and a write of RCOMMAND with copy 3 gets the two-cycle ERROR
response and starts nothing. A table write goes to all three copies at the
same edge T+k, so it still drops ``in_ready`` on every lane for one cycle and
costs each lane one descriptor. A read-back waits for a free slot in its own
lane only.

Scan
~~~~

The first synthesis has 9,728 flops. The fabric flops keep their own chain,
and the other 11 chains share the core flops, about 850 each, under the
limit of about 1,200. The first flop of each two-flop synchronizer and both
flops of the core reset synchronizer stay out of the chains, and the second
flops are on them.

Floorplan
~~~~~~~~~

The outline is the three-lane outline sized at RTL freeze from 53%
utilization at 1.6:1: core 286.038 x 178.740 um inside a margin of 2.16 um,
die 290.358 x 183.060 um (53,153 um2). It is fixed. The 53% counts the
cells after the scan swap, whose ``SDFHx1`` are larger than the synthesized
flops (5,379 um2 in the derivative's first synthesis), 188 um2 of taps and
21,522 um2 of macros. The synthesized cell area alone (4,699 um2) gives
51.7%.

Each lane's copy is one macro row in data-flow order as in release 1.0: lane
0 on the south edge, lane 2 on the north edge and lane 1 centred between them.
A row is 190.3 um of macros and pin channels (three pairs of 256x64 at
43.44 um and a last pair of 59.97 um). The 84 um LAG macros decide the
arrangement of the last pair. Three last pairs side by side would need
310 um against 286 um, and the middle row's LAG must be centred on the core's
height, where it clears the outer rows' 256x64 macros by 5.4 um and their
port macros by 0.6 um.

We put the three port macros in one column. The outer rows end LAG then
port, as in release 1.0's southern row, so their LAGs share one column and
stand 10.7 um apart in y. The middle row ends port then LAG, and its LAG
stands east of the port column, a channel from the middle port, where no
outer macro reaches. Each LAG's pins then face its own port across a channel,
and every VRF and VLAN column is the same in all three rows. The
alternative, with the middle row's LAG between the outer rows' VLAN bank 1
macros, needs the whole middle row 26.7 um further west, which is more than
the 17.3 um west end, so VRF bank 0 would start at x = -7.3 um. It does not
fit. The cost of ours is the east end of lane 1, which has 27.4 um beside its
LAG where the outer lanes have 54.2 um.

Lower-left corners (die coordinates, um) and orientations, as placed by
``flow/3_floorplan.tcl``:

=====================  ==============  =======  =======  =======  =====
Macro                  Column x        Lane 0   Lane 1   Lane 2   Orient
=====================  ==============  =======  =======  =======  =====
VRF bank 0             19.440          2.160    70.512   138.864  MY
VRF bank 1             46.176          2.160    70.512   138.864  R0
VRF bank 2             62.928          2.160    70.512   138.864  MY
VRF bank 3             89.664          2.160    70.512   138.864  R0
VLAN bank 0            130.560         2.160    70.512   138.864  MY
VLAN bank 1            157.296         2.160    70.512   138.864  R0
LAG, outer rows        174.048         2.160             96.864   MY
port, outer rows       200.784         2.160             134.064  R0
port, middle row       200.736                  68.112            MY
LAG, middle row        244.032                  49.536            R0
=====================  ==============  =======  =======  =======  =====

Every macro has a halo of 2 um. Pairs face each other across 10 um channels
and stand back to back with the next pair, and the gap of 24.2 um between VRF
bank 3 and VLAN bank 0 holds each lane's VLAN address logic and, in the lane
2 row, the AHB slave and the access engine below the north pins. The west end
is 17.3 um wide for the ingress registers and hash stages. The two logic
bands between the rows are 26.4 um tall, and the outer LAGs close both of
them over 20.7 um (with halos) at x 172 to 193 um. The middle row's VLAN
bank 1 closes the gap between the outer LAGs on its west side, so from x
155.3 to 192.8 um every y is inside a macro or its halo. No cell can be
placed across that wall, and every net from the ingress, VRF, VLAN and access
side to the LAG and port side crosses at least 20.7 um unbuffered, on M6
where it runs east-west over the macros (2,792 tracks over the core's
height, less the power straps). The crossing nets are each lane's LAG
address and pass-through fields (about 250 a lane) and the LAG and port
write data of every copy (384 bits a copy), about 1,900 in all, so the wall
is checked at global route for overflow. The short pocket between the outer
LAGs (22.7 x 6.7 um) and the column at x 192.8 to 198.7 um are the only
repeater sites near it.

Cycle budgets
~~~~~~~~~~~~~

The budgets of release 1.0 apply to every lane. Two places differ from the
two-lane floorplan. The middle lane shares both bands with an outer lane,
each half as tall as release 1.0's single band, and its east end lies beside
its LAG. The terms are at SS with 5% OCV, the macros' 10% derate and 80 ps
of skew.

============================  =====================================================  ========  ================
Path                          Terms (ps)                                             Total     Release 1.0 (F8)
                                                                                     of 1000   slack at SS
============================  =====================================================  ========  ================
LAG address, middle lane      clock to Q 90, 81 um across the wall and decode 150,   405       above +188.8
                              macro setup 55, uncertainty 30, skew 80
read cycle, middle lane       clock to rd_out 240, wire and bank select 160,         540       above +188.8
                              setup 30, uncertainty 30, skew 80
port read to M1, middle lane  clock to rd_out 240, channel to capture 80, setup 30,  460       above +188.8
                              uncertainty 30, skew 80
M1 to the output register,    clock to Q 90, 256-bit parity and flags 350, wire      680       above +188.8
middle lane                   around the LAG (45 um) 100, setup 30, uncertainty 30,
                              skew 80
east output ``out_*``         budget 500, clock to Q 90, output buffer and wire      780       +188.8
                              (30 um) 80, uncertainty 30, register after the mean
                              30, skew of the port registers 50
============================  =====================================================  ========  ================

The 768 output bits need their registers within about 30 um of their pins.
For lane 1 that is the 27.4 um east of its LAG over the lane's third of the
edge, 1,633 um2 (1,514 um2 outside the halo), which also holds the registers
of about 59 lane 0 pins and 50 lane 2 pins that lie beside the LAG. Its 259
output registers (``SDFHx1``) take 94 um2 of it. The outer lanes' east ends
are twice as wide.

The SRAM terms rest on the macros' typical-only views with the
specification's 10% derate (clock to ``rd_out`` 240 ps), so those rows are
estimates. The kit's own cells are about 1.4 times slower at SS than at TT,
and at that ratio the macro would take about 305 ps, which brings the read
cycle to 605 ps and the port read to 525 ps, both still inside the period.

Clocking
~~~~~~~~

The targets are those of release 1.0: at most 350 ps of insertion delay and
80 ps of skew at SS and at FF, SRAM pins counted, and 60 ps of clock slew at
the registers at TT. The constraints set no clock-path slew limit, and the
clock report prints the slew at SS and FF too.

The farthest sinks are near the northeast corner, about 465 um (Manhattan)
from the clock pin against 380 um in release 1.0. At 0.42 ps/um of repeated
``BUFx16f`` that is 195 ps of line, and release 1.0's branching cost
(323.0 - 0.42 x 380 = 163 ps) brings the latest sink to about 359 ps. About
45% more sinks raise the fanout per level of a three-level tree by about
13%, which could add 10 to 20 ps. Unpadded, the sinks near the corner stay
near release 1.0's 268 ps, so the skew would be about 90 ps.

The first tree on the placed derivative was release 1.0's structure as it
stands (run T1, ``runs/lanes3_tree.rst``). Its levels double their diameter,
so 1,038 leaf drivers over the larger core needed a fourth level, and on its
global routes it reached 356.7 to 410.5 ps at SS with 53.8 ps of skew. The
sinks latest were spread over the whole core, so the tree was balanced and
too deep. A path through a root at the centroid has no detour on the way to
the northeast, but it passes the root and four levels whose nets span the
core, at 32 to 48 ps each on routes, where a repeated line takes 28.5 ps for
64 um.

The derivative's tree keeps the leaves and level 1 of release 1.0 and
replaces the levels above them:

* leaf drivers as in release 1.0, a copy of the clock gate or a leaf buffer
  for at most 16 registers within 36 um, and a ``BUFx12f`` at each SRAM
  clock pin in place of the ``BUFx4f``;
* level 1 as in release 1.0, a ``BUFx12f`` for up to 12 leaf drivers within
  100 um;
* regions, a ``BUFx16f`` for up to 12 level-1 buffers within 120 um, 16 in
  all;
* a main line of ``BUFx16f`` every 65 um from the clock pin north along the
  west end, east in the highest logic band below the farthest region and
  north to it;
* for every other region, a rib of its own on the same kind of path, from a
  tap buffer beside the last main-line buffer south-west of it, the taps of
  one main-line buffer on one hub buffer beside it.

Every region is then reached along a shortest path, each main-line net is
one segment with one hub, and the farthest region has two buffer levels
below the line where release 1.0's far corner had a root and four. The
logic bands lie midway between the macro rows (y 57.3 and 125.7 um), where
the buffers stand on rows instead of being legalized off a macro. Early
regions get SLVT ``BUFx4f`` delay buffers in front of them, balanced on a
global route of the tree inside the tree stage, because placement estimates
put such a spine 40 to 50 ps earlier than its routes. Clock gates and leaf
buffers are then balanced as in release 1.0, with LVT delay buffers counted
at 33 ps, their delay at SS. Releases 1.0 to 2.0 keep their tree, since the
regions are off for two lanes.

The budget by level at SS is written from the first tree's figures. The
two measured columns are the stage delays on the clock path to a register
or SRAM pin of the far east end, as the timer gives them for the capture
clock, on T1's global routes and on T9's extraction, so they are earlier
than the late-derated arrivals of the clock report. The sink rows are the
clock report's.

=========================================  ===========  ============  ===========  ============
Level                                      Cells        Budget (ps)   T1 (ps)      T9 (ps)
=========================================  ===========  ============  ===========  ============
pin and first buffer                       BUFx16f      25            24.7         22.5
main line or rib, a 65 um stage            BUFx16f      28            28.5         19.4 to 34.2
regions, root and levels above level 1     BUFx16f      25 (one)      32.4 to      20.2 to 20.9
                                                                      47.8 (four)
level 1, up to 12 leaf drivers             BUFx12f      35            21.6         22.2 to 67.4
leaf driver, up to 16 registers            ICGx5        30            n/a          24.8 to 30.1
SRAM clock buffer and its 25 fF pin        BUFx12f      30            37.3         26.4        
                                           (T1 BUFx4f)
region delay buffer, SLVT                  BUFx4f       13 each       none         12.8 to 18.3
latest flop (clock report)                              350           410.5 GR     368.7
latest SRAM clock pin (clock report)                    350           404.0 GR     345.7
earliest sink (clock report)                            270           356.7 GR     303.4
=========================================  ===========  ============  ===========  ============

The latest sink's budget is seven line stages (196 ps), the pin (25), a
region (25), level 1 (35), a leaf (30) and 30 ps of wire at the sinks and
derate, 341 ps. T9 keeps the line, region and leaf rows, and its
far branches arrive near 305 ps, but two things spend the rest. One
level-1 buffer in front of the macro wall drives 13 loads on 31 fF and
takes 67.4 ps. The regions were balanced on a global route inside the tree
stage, and on the extraction the padded ones end up to 65 ps after the
unpadded far ones, so the latest sinks are padded sinks.

The ECO stage therefore balances the regions once more, on the extraction
of the routed block at SS. The latest sink of the regions without delay
buffers (340.2 ps on T9's route) is the target, since nothing can move those
regions. A padded region that ends later loses delay buffers, nearest to its
region buffer first, until it ends at or before the target, and its other
level-1 branches get back in front of their own buffers the whole delay
buffers that they did not need to lose. On T9's route this removed 13 delay
buffers and added 42. The level-1 nets near the added buffers were routed
again, and the 67 ps net with them, so the sinks of region 9 ended up to
30 ps earlier than predicted, and the earliest sink with them. The routed
block (run T12) has its sinks at 281.7 to 344.1 ps at SS and 192.4 to
242.1 ps at FF, with 62.4 and 49.7 ps of skew, and its latest SRAM pin at
338.4 ps.

Of the changes weighed against the first tree, the ``BUFx12f`` at the SRAM
pins, the shortest paths and the delay buffers only on early branches are
taken. The keep-out of about 25 um at the northeast corner is not: the
latest sinks of the derivative's tree are not at that corner, and it would
have moved the lane 2 output registers away from their pins for about
10 ps.

Three lanes are taken only with a tree that meets 350 ps and 80 ps.

Power and drop
~~~~~~~~~~~~~~

At full read rate the SRAMs add 36 mW (18 macros at 1.2 mW and 6 at 2.4 mW)
against 24 mW for two lanes. Nearly all the other logic is per lane, so the
block should draw about 1.5 times release 1.1's 92.4 mW, about 140 mW at TT
on the workload (an estimate, since the SRAM views are typical only). The
core is 1.47 times larger and the grid keeps its pitch, so the power density
and the static drop stay near release 1.1's 0.82% on VDD and 0.76% on VSS,
about 0.9% each, against the limit of 3%.

Flow
~~~~

``LANES=3`` selects the derivative. It builds the shared RTL with the
derivative's own patches (``derivatives/lanes3/``), which set the lane
count of the RTL and of the reference model, from which the testbench takes
its own. No other RTL change was needed. The floorplan and pin stages take
the lane count from the flow's settings, and the tree stage takes the
regions, the ``BUFx12f`` at the SRAM pins and the delay count at SS from
settings that only ``LANES=3`` turns on. The ECO stage uses the 1.25 GHz
grade's settings, with hold judged and repaired on the extraction of the
routed block and kept wires cut inside their own pins joined, and also
judges slew on the extraction instead of on placement estimates
(``ECO_SLEW_ON_EXTRACTION``). Before the first route it balances the
clock regions on the extraction (``ECO_CLOCK_BALANCE``), and it repairs hold
in up to three rounds (``ECO_HOLD_ROUNDS``), because the route of each
round's delay buffers moves other wires. Each round also buffers the input
pins that the last extraction puts over their slew limit. The two-lane
releases judge and repair hold on the extraction in one round, without the
clock balance and the slew check on the extraction.
