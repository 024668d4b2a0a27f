Design review
=============

The plan was reviewed before design work, by readers who had only the
requirements and the plan, and again later from the requirements alone. The
core clock structure that signed off in release 1.0 replaced the plan's, so
it was reviewed the same way, from the requirements and the specification's
clocking and floorplan sections alone. The 1.25 GHz grade of release 2.0 was
reviewed from the requirements and the specification's section on that grade
alone, before its first run, and the three-lane derivative of release 3.0 from
the requirements and its own section alone, before its first placement. Each
row gives a case that failed against the plan, its severity, the fix now in
``doc/specification.rst``, and the bench run or flow run that covers it. Bench
runs are named by their ``+test=`` argument (``doc/testbench.rst``).

First review
------------

====  =========  ====================================================  ========================================================  ===========================================
Case  Severity   Failing case                                          Fix                                                       Covered by
====  =========  ====================================================  ========================================================  ===========================================
R1    serious    Stage clock gates enabled by their own valid never    Valid bits, ready flops, access control and SRAM          gaps (gaps of 1 to 12 cycles, idle lane
                 load the first descriptor, gates enabled by the       clocks stay on the free clock. Data groups are            then a burst), access (every table written
                 incoming valid repeat it, and access slots with no    enabled by the feeding valid and read bit, an access      and read back in both copies with lanes
                 valid miss their capture.                             slot, or the core reset.                                  idle), gate-level runs of signoff gatesim
R2    serious    A toggle request split across two reset domains       Four-phase level handshake; command and data take no      core_reset, fabric_reset (each reset at its
                 writes a zero entry after a fabric reset and replays  reset and are copied at the first edge the core sees      minimum length in every fabric cycle of a
                 the last command after a core reset.                  the request rise; the rise detector resets to "seen       write and a read-back, then every entry
                                                                       high"; the fabric ignores the acknowledge until it        against the model)
                                                                       falls.
R3    serious    Through a synchronizer the slave is still in reset    fabric_rst_n is the fabric domain's synchronous reset     fabric_reset (write and read in the first
                 when the master starts, and the first write is lost.  directly, timed with the north budget.                    cycle after release)
R4    serious    Asynchronous assertion of the core reset reaches      Plain flops after the synchronizer give every core        core_reset (random phases with in_valid
                 flops at different edges: a zero entry written or an  flop the same edge; in_ready is ANDed with the            high, in_ready low at every edge, no entry
                 accepted descriptor lost.                             asynchronously asserted output.                           changed)
R5    serious    A two-cycle setup on wd_in with the default hold      ``-setup 2`` with ``-hold 2``, valid because the write    assertion in eif_access (write data stable
                 check needs five hold buffers on each of 768 pins.    data register is loaded two edges before the write        from two edges before to one after each
                                                                       edge and held one edge after it.                          write edge), run in every bench run; hold
                                                                                                                                 at FF to every wd_in pin in the flow runs
R6    serious    With three lanes the outline and insertion delay      Cell counts at two and three lanes decide; three lanes    runs/lane_count.rst (cell counts) and
                 were underestimated (about 360 ps against 350).       only after a clock tree trial meets 350 ps.               runs/cts_trial_lanes3.rst (tree trial)
R7    serious    The write edge and the read-back data path were not   Fixed schedule (T = C+1, macros sample at T+k with        assertion in eif_level (no lookup enable
                 pinned down, so the descriptor after the bubble       k = 1, 3, 5, 8); the read-back slot carries a marker      and write in one cycle), access (old then
                 could lose its read.                                  and bank and forces the capture.                          new around each table's write; read-back of
                                                                                                                                 every table and bank from each copy under
                                                                                                                                 traffic)
R8    minor      A read-back took a bubble from every lane.            A read-back never lowers in_ready and waits for a         workload (read-backs mixed in,
                                                                       free slot.                                                throughput_pct 100)
R9    minor      Skipped levels and unselected banks let unknown data  A read bit per level qualifies capture, parity and        chains (every shape in every back-to-back
                 into the merge.                                       merge.                                                    order), gate-level runs from random starts
R10   minor      The kit's SRAM models OR the write data into the      Own overwrite models for all three macros.                access (rewrite with fewer bits set, then
                 stored word.                                                                                                    lookup and read-back in both copies)
R11   minor      Pointer bits above a table's range and skipped-level  Such pointers are malformed; entry 0 of VLAN and LAG      errors (each kind at each level), chains
                 numbers were undefined.                               is reserved to mean "skipped".                            (every shape, field by field)
R12   minor      The member select was the deepest path and the        Member select has its own stage S; latency 11 cycles.     placed timing at SS (runs/)
                 address budgets left out terms.
R13   minor      test_mode timed in func, and scan_en held at 1 in     Case analysis 0 on both in func; the flow's own           signoff crossings and shift hold
                 the flow's shift constraints, hid shift hold.         constraints leave scan_en free.
====  =========  ====================================================  ========================================================  ===========================================

Second review
-------------

====  =========  ====================================================  =======================================================  ===========================================
Case  Severity   Failing case                                          Fix                                                      Covered by
====  =========  ====================================================  =======================================================  ===========================================
S1    serious    Under full traffic a waiting read-back kept the one   Writes and read-backs have separate commands and         readback_wait (a)
                 access busy, so every table write got ERROR and no    crossings, so a write is accepted while a read-back
                 bubble could free the read-back.                      waits, and its bubble can serve a read-back of another
                                                                       table.
S2    serious    After a fabric reset, an old read-back's late         The core abandons a read-back without a slot when its    readback_wait (b), fabric_reset
                 acknowledge completed a new write that the engine     request falls, raises an acknowledge only for a
                 never took. A minimum reset length can't cover an     request that stayed high from acceptance to completion,
                 unbounded wait.                                       and takes a new command only after seeing the request
                                                                       low.
S3    serious    The single plain flop after the reset synchronizer    Two plain flops in series before the reset tree; the     core_reset (random phases); not observable
                 can go metastable on an asynchronous assertion and    lanes accept on in_valid and the ready flop, not on      in simulation or static timing, so the
                 drive the whole core reset tree; the IN valid bit     the asynchronously gated port, and the reset flushes     structure is checked by signoff crossings
                 had the same hazard from the in_ready port.           any descriptor taken meanwhile.                          (reset scheme)
====  =========  ====================================================  =======================================================  ===========================================

Clock structure as built
------------------------

The reviewer worked each case from the kit's Liberty tables and wire values,
and the severity is the reviewer's. Two serious cases rested on figures that
the built block does not have (C2 on the specification's old slew estimate,
C12 on a tighter port bar than the specification's), and the fix column says
what F8 measures instead. The last column names the run or check that
measures each case on the released database, run F8.

====  =========  ====================================================  =======================================================  ===========================================
Case  Severity   Failing case                                          Fix                                                      Covered by
====  =========  ====================================================  =======================================================  ===========================================
C1    serious    The latest sink is an SRAM clock pin, whose BUFx4f    Budget row of 70 ps for the SRAM buffer and pin, trunk   clock report (F8: 323.0 ps at SS at lane
                 buffer had no budget row. With every level at its     row lowered to 100 ps from its steps (94 to 98 ps),      0's VLAN bank 1 pin, 27 ps under 350)
                 budget the pin arrived at 358.5 ps, over 350.         both ends of the budget within 350. The stronger
                                                                       BUFx12f is left for a release that rebuilds the tree.
C2    serious    The SRAM pin was estimated at 73 ps of slew at SS     None needed. The 60 ps target is at TT, and the SDCs     clock report, which now prints the slew
                 against the 60 ps target.                             set no clock-path slew limit. The specification's        at SS and FF too (F8: 38.4 ps at TT,
                                                                       73 ps was an estimate and is replaced by the             55.3 ps at SS)
                                                                       extracted figure.
C3    minor      A 10% derate of the typical-only SRAM view is less    None needed. The SDCs derate the macros' setup and       signoff slack, whose note marks SRAM paths
                 than the kit's SS to TT ratio (1.40), and an early    hold checks by 1.10 both early and late. At 1.40 the     as estimates
                 derate of 0.9 would shrink the macros' hold check.    read cycle would take 605 of 1000 ps.
C4    holds      A free-running valid bit feeds a gated data           None needed. Hold repair covers hops without wire.       signoff slack, hold at FF (F8: +5.1 ps)
                 register under the same level-1 buffer, hold at FF:
                 0.2 ps of margin with no wire.
C5    holds      A leaf of 16 registers over 36 um driven from its     None needed.                                             clock report (F8: 38.4 ps at TT)
                 22 um reach on M2, or unsplit from 36 um: 34.3 and
                 43.5 ps of slew at TT.
C6    minor      A full leaf (43 to 47 ps) under a full level-1 net    Leaf row 45 ps and level-1 row 40 ps, other rows         clock report against the budget table (F8
                 (49 ps) took more than their 35 ps rows, which        rebalanced, latest register at 335 ps.                   level 1: 38.4 ps)
                 summed to 363 ps.
C7    holds      Scan shift with every gate open: same loads as        None needed.                                             signoff slack, shift hold at FF (F8:
                 functional mode, and a Q to SI hop needs one BUFx2                                                             +5.1 ps)
                 at FF.
C8    minor      The specification gave the chip's clock spine no      Integration notes give the pin's load, the driver        doc/integration.rst, clock report
                 figures at the core_clk pin.                          counted in the insertion delay and the arrival at the
                                                                       port registers by corner.
C9    minor      Balancing counts 22 ps a delay buffer, its TT         Stated in the budget. F8's latest paths hold no delay    clock report (F8 skew 54.6 ps at SS)
                 delay, against 31 to 34 ps at SS, so two on one       buffer. The count goes with the tree stage's next
                 branch overshoot by about 22 ps.                      change.
C10   holds      A branch balanced at SS with LVT delay buffers        None needed.                                             clock report (F8 skew 38.3 ps at FF)
                 under the SLVT tree drifts 1.2 ps a buffer at FF.
C11   minor      Skew from late-derated arrivals, with the earliest    The specification says which figure is which.            clock report and signoff clocks (F8:
                 sink early-derated and no common-path credit,                                                                  54.6 ps and 37.9 ps)
                 reaches 80.3 ps.
C12   serious    A port register 40 ps from the mean meets a 50 ps     None needed. F8's port registers lie within 17.7 ps      signoff clocks (F8: 17.7 ps)
                 bar and fails a 30 ps one.                            of the mean, inside either bar.
C13   holds      The trunk's four steps take 94 to 98 ps against       Row lowered to 100 ps (C1).                              clock report (F8 trunk 96.2 ps)
                 120, and 190 ps is the least insertion delay.
C14   minor      The specification gave no figures for fabric_clk's    The specification gives its insertion, skew and slew.    clock report (F8: 143.6 to 176.6 ps at SS)
                 tree.
====  =========  ====================================================  =======================================================  ===========================================

No case needs a change to the RTL, the constraints or the flow, so the
released database stands. C1's driver and C9's count are recorded for the
next release that rebuilds the tree.

Speed grade of 1.25 GHz
-----------------------

The reviewer had the requirements and the specification's section on the
grade, worked each case from the kit's Liberty tables and the release 1.1
figures that the section quotes, and set the severity. Most rows are faults
of the section's budget, where a term was missing or wrong, and the fix is
the corrected section. The last column names the run that measures the case
on the grade (run H1 and its stages, ``runs/grade_1250mhz.rst``).

====  =========  ====================================================  =======================================================  ===========================================
Case  Severity   Failing case                                          Fix                                                      Covered by
====  =========  ====================================================  =======================================================  ===========================================
G1    serious    The stage clock gate enable row left 330 ps, while    The row is rebuilt from the measured path: the gate's    placed, global-route and sign-off timing
                 release 1.1 measures +6.5 ps on the path. The ICG's   setup of about 60 ps, and the launch from the latest     of every stage gate enable (H1: +82.7 ps
                 enable setup at SS is 52 to 60 ps, not 30, and the    leaf against the gate's earlier clock with 5% OCV. The   at global route, +138.3 ps extracted,
                 launch flop's skew and OCV against the gate's clock   fallback is named: SLVT cells on the enable cone, then   the reset term of lane 1's
                 were left out. A slower gate clock takes the last     the enable taken from the stage registers one cycle      ``stage_gate[11]``)
                 6.5 ps.                                               earlier, both within 11 cycles.
G2    minor      An earlier gate clock of 130 ps needs a gate delay    The figure was wrong. A stage gate copy is a leaf        clock report, slew at every register at
                 that would break the 60 ps clock slew at TT.          driver on a level-1 output. In run H1 its clock          TT, SS and FF (H1: 38.1 ps at TT)
                                                                       arrives at 217.4 ps at SS against 269.0 ps at the
                                                                       launching register, about 50 ps earlier, and the
                                                                       section gives that offset.
G3    minor      The west input row treated a gate enable endpoint     Gate and flop endpoints have rows of their own.          sign-off setup, ``in_valid`` to the stage
                 like a flop, without the gate's earlier clock and                                                              0 gate (H1 global route: +125.1 ps)
                 its setup.
G4    minor      The MTU compare with its tag sum needs about 12       The row counts 12 levels (460 ps). The placed timing     placed and sign-off timing at M2 (H1
                 gate levels, not 8, which leaves 60 to 90 ps rather   of the grade decides the tag count in M1, and with       placement: +145.4 ps, global route:
                 than 240.                                             +145.4 ps there it is not needed.                        +121.1 ps)
G5    minor      Six rows leave more margin than release 1.1           The table keeps the plan's terms beside both measured    placed, global-route and sign-off timing
                 measures on the same path, by 61 to 324 ps, and the   columns, and the text reads the measured ones. The       of the grade, by endpoint group
                 hash residue, at +33.2 ps, had no fallback.           hash residue's fallback is to move part of its
                                                                       partial sum into the next of its four stages.
G6    minor      With 5% OCV on the clock paths, a late launch and an  The 80 ps skew term covers the late-derated spread of    sign-off slack, whose paths carry the
                 early capture that part near the root lose up to      the arrivals (55.3 ps in release 1.1) and the early      clock derate with common-path credit
                 30 ps beyond the skew, and no row carried it.         derate of the capture after common-path credit, about
                                                                       65 ps in all.
G7    minor      The SRAMs' 10% derate is small against the kit's      The 10% derate is the specification's rule for a         sign-off slack, whose note marks the SRAM
                 own SS to TT ratio of 1.46 to 1.50. At 1.5 the R3     typical-only view and stays. The SRAM rows are marked    paths as estimates
                 row keeps about 62 ps.                                as estimates, with the margin at 1.5 beside them.
G8    minor      The east output text counted the budget change the    Reworded: the time inside the block falls by 100 ps.     sign-off setup to ``out_*``
                 wrong way.
G9    minor      The crossing margin of 426.5 ps did not follow from   The section gives the terms: the 800 ps bound less the   sign-off slack, max delay in func and
                 800 - 340 ps.                                         synchronizer flop's setup of 33 ps. A set_max_delay      shift
                                                                       that ignores clock latency takes no uncertainty.
G10   minor      The power figures mixed the Liberty views' SRAM       The section says that sign-off's power is the            sign-off power and ir, both rails
                 power on the workload (69.6 mW) with the full-rate    workload's on the Liberty views with the full-rate
                 figures, and the drop was given for VDD alone.        powers of the limits added to each macro, and gives
                                                                       the drop on both rails.
====  =========  ====================================================  =======================================================  ===========================================

The reviewer also worked cases that hold: the row sums, the derated SRAM
terms, the read cycle, hold at FF on the address and read-data paths after
upsizing, the east output with the latest leaf, the port budgets, the
insertion delay and skew, both reset lengths at 0.8 ns, the crossings in
shift mode, the SRAM powers and the latency.

Three-lane derivative
---------------------

The section on the three-lane derivative was read by one reviewer with the
requirements and that section alone, and the kit's Liberty and LEF files.
Three cases had been worked against the plan before (D1 to D3). The
reviewer's cases follow (L1 to L8). The tree runs are recorded in
``runs/lanes3_tree.rst``.

====  =========  ====================================================  ========================================================  ===========================================
Case  Severity   Failing case                                          Fix                                                       Covered by
====  =========  ====================================================  ========================================================  ===========================================
D1    serious    Release 1.0's tree scaled to 465 um gives about       The budget by level is written from the first tree on     clock report of T1 (released tree:
                 359 ps at the latest sink, more with the larger       the placed derivative. That tree took 417.5 ps at SS on   417.5 ps placed, 410.5 ps at global
                 sink count, and nothing measured the tree before      placement estimates, with a fourth level, and the         route) and of every later tree, and of
                 the budget.                                           derivative's tree groups the level-1 buffers into         the final layout
                                                                       regions fed by a spine along shortest paths.
D2    serious    Unpadded, the sinks near the corner stay near 268     The budget has rows for the earliest sink, the latest     clock report at SS and FF, earliest and
                 ps and the skew comes to about 90 ps.                 flop and the latest SRAM pin, early regions get SLVT      latest sinks named, flops and SRAM pins
                                                                       delay buffers, and the clock report names the earliest    apart
                                                                       and latest sinks by kind.
D3    serious    Three staggered last pairs need 310 um against        The three port macros stand in one column, the middle     ``make check`` on the derivative's
                 286 um, and a middle-row LAG reaches the outer rows   row's LAG east of it. The specification gives every       placement (with its bad-input cases) and
                 unless it is centred.                                 macro's place, which the floorplan check holds.           global route of T1: no overflow
L1    serious    The listed tree changes can't bring the latest        A BUFx12f at every SRAM clock pin is part of the          clock report of T1 and of every later
                 sinks under 350 ps: the path through the centroid     structure. The level-1 buffers are grouped into regions   tree, and of the final layout
                 has no detour to remove, delay buffers go only on     of at most 12 within 120 um, and each region is fed
                 early branches, and the SRAM branches cost more       from a spine of trunk buffers along its shortest path
                 than the flops' (188.6 against 163.4 ps).             from the pin, so the far corner has two buffer levels
                                                                       below the spine instead of four below a root.
L2    serious    With a BUFx4f at each 25 fF SRAM clock pin the        Holds as far as the limit goes. The constraints set no    clock report, which prints slew at SS and
                 slew is 72 to 80 ps at SS, which passes 60 ps at TT   clock-path slew limit, so sign-off's 60 ps at TT at the   FF at every flop and SRAM clock pin
                 and fails 60 ps at SS.                                registers is the bar. The BUFx12f of L1 takes the SRAM
                                                                       pins to about 25 ps at SS.
L3    minor      The stated areas give 51.7% utilization, not 53%.     The text says that the 53% counts the cells after the     ``scripts/utilization.tcl`` on the final
                                                                       scan swap (5,379 um2), the taps and the macros.           layout
L4    minor      Lane 1's east end was sized with the LAG's height     Corrected to 1,633 um2 (1,514 um2 outside the halo),      sign-off setup to ``out_*``
                 (2,300 um2) and not with its third of the edge.       shared with about 109 pins of lanes 0 and 2.
L5    minor      From x 155.3 to 192.8 um every y is inside a macro    The wall, its crossing nets (about 1,900 on M6) and the   global route of T1 without overflow,
                 or its halo, so no cell can sit on any path between   middle lane's LAG address row (405 ps) are in the         sign-off slack and electrical checks
                 the west and east halves.                             section.
L6    minor      The SRAM rows rest on a typical-only view and were    The rows are marked as estimates, with the margin at      sign-off slack, whose note marks the SRAM
                 not marked as estimates.                              1.4 times the typical delay (605 and 525 ps).             paths as estimates
L7    minor      A copy 3 read command can't get a zero-wait ERROR     Holds: the interface already gives a command write one    bench run ahb at three lanes (copy 3)
                 from data that arrives in the data phase.             wait state and then the two-cycle ERROR.
L8    minor      The alternative floorplan was rejected for moving     Corrected: it does not fit, since VRF bank 0 would        ``make check`` on the derivative
                 the middle row into its ingress logic, but it puts    start at x = -7.3 um.
                 VRF bank 0 outside the die.
====  =========  ====================================================  ========================================================  ===========================================

The reviewer also recomputed figures that hold: the macro area and the
outline, every macro inside the core and on the 48 nm grid, the channels,
gaps and bands, the pin counts and pitches, the row sums of the budgets, the
east output with the keep-out, the BUFx12f saving (21.4 ps at SS), the power
(about 135 to 139 mW) and drop (about 0.84% on VDD), the scan chain lengths,
the latency and the write cost. The lane field of ERROR_CAPTURE (bits 17:16)
holds lanes 0 to 2.

The fixes of D2, D3 and L2 to L8 hold on the routed derivative (run T9).
D1 and L1 did not hold there: the tree of T9 reached 368.7 ps at SS against
350, because the regions had been balanced on a global route and the padded
ones ended up after the unpadded far ones on the extraction. With the
regions balanced again on the extraction in the ECO stage, run T12 meets
both at 281.7 to 344.1 ps at SS and 192.4 to 242.1 ps at FF, with 62.4 and
49.7 ps of skew, and gives SIGNOFF PASS.
