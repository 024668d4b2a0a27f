Release 3.0: route, ECO stage and sign-off of the three-lane derivative
=======================================================================

Run T9 is the derivative's build at commit ``3796857`` with the tree of
``runs/lanes3_tree.rst`` (``make lanes3 NUM_THREADS=8``), from T1's
placement, which the changed tree stage did not touch.

Tree and global route
---------------------

The tree stage took 537 s, of which the global route of the tree for
balancing took about 8 minutes. It built 62 spine buffers (7 on the main
line), 16 regions, 68 SLVT delay buffers in front of regions and 261 LVT
delay buffers at the leaves, and its repair left 5.83% of cell area in hold
buffers. The global-route stage then routed without overflow (686,775 um)
and left +58.4 ps of setup at SS and +4.2 ps of hold at FF. The clock
report on its routes::

    core_clk    SS       9166     336.8     399.2      62.4  344.5 to 373.6    lanes[1].u_lane.lag_attributes[47]/CLK
    core_clk    FF       9166     228.6     283.4      54.8  231.1 to 257.5    lanes[1].u_lane.a4_attributes[43]/CLK

That is 11 ps earlier at the latest sink than the released tree on the same
placement (T1-G, 410.5 ps), and the skew is 62.4 ps against 53.8 ps.

Detailed route
--------------

Detailed routing converged in four passes and 1,970 s (10,693, 687, 24 and
0 violations), with 602,480 um of wire and 426,905 vias. The clock report on
the extraction of the routed block::

    core_clk    SS       9166     303.4     368.7      65.3  305.2 to 345.7    lanes[1].u_lane.lag_attributes[47]/CLK
    core_clk    FF       9166     202.9     262.9      60.0  203.2 to 230.1    lanes[1].u_lane.a4_attributes[43]/CLK

The tree misses 350 ps at SS by 18.7 ps, with 689 sinks over it, and meets
the skew target at both corners and the slew target (36.1 ps at TT).

The clock paths show why. The earliest sink, ``lanes[1].u_lane.a4_pass[63]``,
lies below region 12 near the east edge, which has no delay buffer: seven
main-line buffers, its region buffer, a level-1 buffer and a clock gate copy.
The latest, ``lanes[1].u_lane.lag_attributes[47]``, lies below region 9 in
front of the macro wall, which carries four SLVT delay buffers, and below a
level-1 buffer with 13 loads on 31 fF that takes 67 ps on the extraction,
against 22 to 33 ps for the others. The regions were balanced on a global
route of the tree made inside the tree stage, before the hold repair and
the routed layout, and on the extraction the padded regions end up to 65 ps
after the unpadded far ones. The far branches themselves arrive near
305 ps. The next attempt is therefore to balance the region chains again on
the extraction of the routed block, removing delay buffers where a region's
latest sink is over the far regions', as a scripted ECO on the routed
database, and to split level-1 nets by wire load rather than by count.

A views run started with ``NUM_THREADS=4`` began to route the block again,
because the thread count is one of the route stage's settings. It was
stopped within a minute, before it wrote a database, and the stage's stamp
was written again for the unchanged ``9_route.odb``. The detailed route's
log was lost with it, and the figures above were read from that log while
the stage ran.

ECO stage
---------

The derivative's ECO stage judges slew and hold on the extraction and joins
kept wires cut inside their own pins. On the extraction of the route::

    eco: timed in 169 s, 0 max slew violators
    eco: before func_slow  setup    44.2 hold     2.9 ps
    eco: before func_fast  setup   345.3 hold    -2.0 ps
    eco: 9 cut wires joined, 0 routed again
    eco: nothing changed before the hold round, no route
    eco: 27 flop and SRAM inputs under 5.0 ps of hold on the extraction, 0 other endpoints

With no slew violator on the extraction, the first round repaired nothing
and routed nothing, where the grade's first round had buffered 5 nets on
placement estimates. The hold round put 27 delay buffers (2.0 um2) in front
of flop inputs and routed 88 nets in one attempt, with 0 violations, in
1,611 s. Its own timing afterwards read +44.7 ps of setup at SS and -0.9 ps
of hold at FF, and the stage repairs hold only once, so the miss went on.

A trial of the same stage on T9's route with a hold margin of 10 ps (run
T10-E, in a scratch folder) put 286 delay buffers in front of 282 inputs and
routed 994 nets in one attempt, and its own timing afterwards still read
-0.5 ps at FF, now at lane 2's ``r4_attributes`` registers instead of the
AHB write data. A larger margin alone therefore moves the miss. The fix is a
second hold round on the extraction of the first round's route.

Sign-off
--------

``signoff run signoff/eif_lanes3.toml`` on T9's database::

    FAIL  slack        43 of 45 items passed, 369 s
            fail hold/func/FF: -0.001396 ns (at least 0), ahb_hwdata[22] to command_write_data[86]/D; 2 of 22572 endpoints miss, by 0.002428 ns in all
            fail hold/shift/FF: -0.001396 ns (at least 0), ahb_hwdata[22] to command_write_data[86]/D; 2 of 20034 endpoints miss, by 0.002428 ns in all
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL eif_lanes3 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them clocks (registers on port paths within
25.0 ps of the mean arrival, sign-off's skew 59.6 ps), electrical, power
(141.0 mW at TT, 104.5 mW in the SRAMs, an estimate), IR drop (0.79% on VDD,
0.62% on VSS), routing, DRC, LVS, crossings, equivalence, gatesim, mutants
(90% and 95%) and coverage (100%). The worst paths of each mode and corner
are in ``runs/worst_paths_3_0.txt``. The worst setup path is lane 1's VLAN
read-back into the access engine's read register at the north edge
(+44.7 ps). The record has no row, since no ``--record`` run was made on a
database that misses its targets.

The project's checks on the same database: hold buffers 7.27% of
standard-cell area, SLVT 3.61% of cells, utilization 55.69%, scan shift
through 12 chains and 9,721 flops, and the four-state reset on the patched
RTL and the final netlist all pass. The clock report fails on the insertion
delay alone (``runs/clock_report_3_0.txt``). ``make views_lanes3`` wrote every
view and read it back, with the pin order equal to
``views/pin_order_lanes3.csv`` and the shipped SDC within 0.001 ps of the
project's constraints in both modes at SS and FF, and failed only on the
clock report.

==============================  ===============  ===============
Figure                          T9 route         T9 sign-off
==============================  ===============  ===============
setup, func, SS                 +44.2 ps         +44.7 ps
hold, func, FF                  -2.0 ps          -1.4 ps
core_clk insertion, SS          368.7 ps         368.7 ps
core_clk skew, SS and FF        65.3, 60.0 ps    65.3, 60.0 ps
==============================  ===============  ===============

The stage times of T9 at 8 threads, from the stage logs, with trials of
the tree stage, equality reruns of the released stages and a CI run on the
machine at the same time, so they depend on that load:

==================  ========
Stage               T9 (s)
==================  ========
synthesis           32
scan swap           20
floorplan           15
pins                15
power grid          122
placement           312
clock tree          537
global route        1263
detailed route      1970
ECO stage           1691
finish              131
GDS                 19
sign-off            1313
==================  ========

Region balance on the extraction (run T11-E)
--------------------------------------------

T11-E ran the ECO stage of ``500fc8d`` on T9's ``9_route.odb`` in a scratch
folder, with the regions balanced on the extraction before the first route
(``flow/eco_clock.tcl``) and two hold rounds. The target is the latest sink
of the regions without delay buffers, 340.2 ps at SS. From the stage's
report (``9_eco_clock.txt``), in ps at SS:

========================  =====  ========  ======  =======  =====  ==================
Region                    Chain  Earliest  Latest  Removed  Added  Predicted latest
========================  =====  ========  ======  =======  =====  ==================
clock_region_core_clk_9   4      308.8     368.7   2        7      339.8
clock_region_core_clk_6   8      338.0     359.4   2        3      338.1
clock_region_core_clk_2   9      331.4     358.0   2        4      339.6
clock_region_core_clk_1   10     330.4     355.7   1        0      339.7
clock_region_core_clk_5   7      327.2     354.0   1        1      338.7
clock_region_core_clk_7   5      317.1     347.3   1        3      339.6
clock_region_core_clk_8   5      316.5     343.9   1        5      339.8
clock_region_core_clk_10  2      315.5     343.2   1        6      338.4
clock_region_core_clk_11  3      321.6     343.1   1        7      335.4
clock_region_core_clk_13  1      308.7     341.2   1        6      337.7
========================  =====  ========  ======  =======  =====  ==================

The other six regions, four of them unpadded, stayed as they were. In all,
13 delay buffers were removed and 42 added in front of level-1 buffers, and
the first route took 1,939 s with 143 nets and 0 violations. The clock
report on that route::

    core_clk    SS       9166     281.9     343.7      61.8  304.7 to 338.2    lanes[2].u_lane.lag_entry[81]/CLK
    core_clk    FF       9166     192.6     242.1      49.6  200.3 to 233.0    lanes[1].u_lane.lag_entry[72]/CLK

The latest sink is 3.5 ps later than predicted, but the earliest is 17.5 ps
earlier. The west branches of region 9 (level-1 buffers 67, 69 and 70)
arrived up to 30 ps before the prediction. Their level-1 nets crossed the
added buffers and were routed again, and the sinks below level-1 buffer 70,
whose net took 67 ps on T9's route, came 28 ps earlier than the two removed
delay buffers account for. Skew stays at 61.8 ps.

The balance moved hold: the extraction after the first route read -17.1 ps
at FF on 230 flop inputs. The first hold round put 270 delay buffers in
front of them and routed 895 nets, in 1,966 s with its extraction, leaving -0.3 ps at FF on 14
inputs. The second put 14 more and routed 48 nets. The stage's own timing
at the end read +74.1 ps of setup at SS and +4.9 ps of hold at FF, and the
stage took 6,175 s.

On T11-E's final database the clock report passes (281.7 to 344.1 ps at SS,
62.4 ps of skew, 192.4 to 242.1 ps and 49.7 ps at FF), and ``signoff run
--only electrical,slack,clocks`` gave setup +74.1 ps at SS, hold +4.6 ps at
FF, and clocks passing (registers on port paths within 25.1 ps of the
mean). Electrical failed on two pins::

    fail slew/func/FF: 2 pins over; worst lanes[1].u_lane.stage_gate[7].u_gate.drive4.u_icg_copy19/SE 0.3222 ns (at most 0.32), lanes[1].u_lane.stage_gate[7].u_gate.drive4.u_icg_copy18/SE 0.3204 ns (at most 0.32)

Both are clock gate enables on ``net8605``, a scan enable net of 35 gates
driven by a ``BUFx24``. After the first route that pin read 290.6 ps, so
the hold rounds' routes lengthened the net by enough to add 32 ps. The ECO
stage judged slew on the extraction only before the first route. It now
buffers such pins in every hold round (``ECO_SLEW_ON_EXTRACTION``), one
``BUFx4f`` beside the pins of each net, and the derivative takes up to
three rounds.

Release build and sign-off (run T12)
------------------------------------

T12 is ``make lanes3 NUM_THREADS=8`` at ``e1a360f`` in T9's build folder.
Every stage through detailed routing was up to date, since their files and
settings had not changed since ``3796857``, so the build restarted at the
ECO stage on T9's route. The stage repeated T11-E's region balance (13
delay buffers removed, 42 added) and first hold round. The second round
buffered 14 flop inputs and the two enable pins of ``net8605``, whose slew
the first round's route had put over its limit::

    eco: 2 pins over their slew limit on the extraction, 1 nets to buffer
    hold on the extraction, round 2: 14 flop and SRAM inputs under 5.0 ps, 14 delay buffers, 53 nets routed again, 0 cut wires joined, 1 route attempts, 1 slew buffers
    hold on the extraction, round 3: 1 flop and SRAM inputs under 5.0 ps, 1 delay buffers, 4 nets routed again, 0 cut wires joined, 1 route attempts

Its own timing at the end read +74.0 ps of setup at SS, +5.0 ps of hold at
FF and no slew violator. The stage took 6,819 s, four routes of about half
an hour each, because every detailed route of the block runs its first
passes over the whole die however few nets changed.

``signoff run signoff/eif_lanes3.toml --record`` on T12's database::

    PASS  slack        45 of 45 items passed, 399 s
    PASS  electrical   13 of 13 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 942 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eif_lanes3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock report passes (``runs/clock_report_3_0.txt``)::

    core_clk    SS       9166     281.7     344.1      62.4  304.7 to 338.4    lanes[2].u_lane.lag_entry[81]/CLK
    core_clk    FF       9166     192.4     242.1      49.7  200.2 to 233.2    lanes[1].u_lane.lag_entry[72]/CLK

and so do the project's checks: hold buffers 7.53% of standard-cell area,
SLVT 3.65% of cells, utilization 55.74%, scan shift through 12 chains and
9,721 flops, and the four-state reset on the patched RTL and the final
netlist.

=====================================  ===============  ===============
Figure                                 T9 sign-off      T12 sign-off
=====================================  ===============  ===============
setup, func, SS                        +44.7 ps         +74.0 ps
hold, func and shift, FF               -1.4 ps          +4.8 ps
core_clk insertion, SS                 368.7 ps         344.1 ps
core_clk insertion, FF                 262.9 ps         242.1 ps
core_clk skew, SS and FF               65.3, 60.0 ps    62.4, 49.7 ps
port registers from the mean           25.0 ps          25.1 ps (fabric_clk),
                                                        18.7 ps (core_clk)
max slew                               no violation     no violation
hold buffers, share of cell area       7.27%            7.53%
power, TT, workload                    141.0 mW         141.1 mW
IR drop, VDD and VSS                   0.79%, 0.62%     0.79%, 0.62%
=====================================  ===============  ===============

The worst setup path is still lane 1's VLAN read-back into the access
engine's read register (``runs/worst_paths_3_0.txt``), now 29 ps better.
The cause of the gain was not traced.
The worst hold paths at FF are core paths within lane 0 and lane 1 at
+4.8 ps. The SRAM powers are the specification's at full read rate and the
SRAM timing views are typical only, so power, IR drop and SRAM paths are
estimates.

The record run writes the rows and does not compare them. Run F16 below
judged them on a clean rebuild of the same database.

Clean checkout (run F15)
------------------------

F15 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of ``8a4623d``
with an empty build folder, which builds the derivative beside the three
releases. Its derivative was stopped in detailed routing at 14 minutes,
once T11-E had shown the slew miss, and make then started no new job. Its
stages through global routing equal T9's byte for byte. ``make
signoff_releases NUM_THREADS=8`` in the same clone carried on from 1.0's
finish stage, every earlier stage being stamped:

=================  ============================================================
Configuration      F15
=================  ============================================================
1.0, ``eif``       SIGNOFF PASS, 29 checks; clock report and every check pass
1.1                SIGNOFF PASS, 30 checks; clock report and every check pass
2.0                SIGNOFF PASS, 30 checks; clock report and every check pass
3.0                stopped in detailed routing
=================  ============================================================

Every database of 1.0, 1.1 and 2.0 (synthesis, placement, tree, both
routes, ECO and final) equals F14's byte for byte, and their GDS files
equal F14's apart from the library and structure dates. The stage times at
8 threads, from the make log, with T11-E and T12 (8 threads each) on the
machine for most of the run:

==================  =======  =======  =======  ================
Stage               1.0 (s)  1.1 (s)  2.0 (s)  3.0 (s)
==================  =======  =======  =======  ================
synthesis           32       17       22       42
scan swap or cones  16       11       15       24
floorplan           18                17       18
pins                20                13       18
power grid          83                71       133
placement           248               183      370
clock tree          184               177      803
global route        499               314      1410
detailed route      1441     63       1306     stopped
ECO stage           1569     954      2187     (6,819 in T12)
finish              122      100      105      (144 in T12)
GDS                 19       18       13       (21 in T12)
==================  =======  =======  =======  ================

1.1's ECO stage is its patch (844 s) and its hold stage (110 s). The run
took 3 hours 49 minutes from start to the last check, sign-offs included.

F15 left out the derivative. Run F16 below is the whole run with it.

Clean checkout with the derivative (run F16)
--------------------------------------------

F16 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of ``ad7dbba``
with an empty build folder under ``/var/cache``. It builds the derivative
beside the three releases, runs the four sign-offs with the clock report and
the project's checks on each database, and ends with ``make mutant_26``.
The run took 4 hours 3 minutes (16:25 to 20:28) and exited 0::

    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_mtu_tags: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    MUTANT 26 EQUIVALENT

The derivative's record check compared T12's 18 rows this time and passed
(18 of 18), and its clock report equals T12's (281.7 to 344.1 ps at SS,
192.4 to 242.1 ps at FF). The clock report and every project check passed
on all four databases. At the derivative these are hold buffers 7.53% of
standard-cell area, SLVT 3.65% of cells, scan shift through 12 chains and
9,721 flops, and the four-state reset on the RTL and the final netlist.

Every database of 1.0, 1.1 and 2.0 equals F14's byte for byte (synthesis,
scan swap or cones, floorplan, pins, power grid, placement, tree, both
routes, ECO, final database, DEF and netlist), and so does every database
of the derivative to T12's. Each SPEF differs from its reference only in its
``*DATE`` line, and each GDS only in the library and structure dates. The
comparison was an ad-hoc ``cmp`` of each file and a compare of the GDS
records with those dates zeroed, which was seen to report a difference
between 1.0's and 1.1's GDS.

Stage times at 8 threads, from the make log. Two 8-thread stages shared the
15 cores for most of the run.

==================  =======  =======  =======  =======
Stage               1.0 (s)  1.1 (s)  2.0 (s)  3.0 (s)
==================  =======  =======  =======  =======
synthesis           23       23       21       30
scan swap or cones  15       16       16       18
floorplan           13                13       16
pins                16                17       15
power grid          84                78       119
placement           162               194      268
clock tree          159               197      616
global route        368               334      1425
detailed route      1411     66       1455     2595
ECO stage           1545     1120     1999     7129
finish              127      96       110      156
GDS                 13       17       18       21
sign-off            about    about    about    about
                    1140     1110     1150     1590
==================  =======  =======  =======  =======

1.1's ECO stage is its patch (999 s) and its hold stage (121 s). The
sign-off times run from the GDS file to ``report.json``. The clock report
and checks took 2 to 3 minutes a database, and ``make mutant_26`` about 7
minutes at the end. The derivative's GDS was written 3 hours 27 minutes
after the start, and its ECO stage again made four detailed routes of the
whole block.

The release run, ``signoff run signoff/eif_lanes3.toml --release`` on F16's
database at ``ad7dbba`` (8 cores, 25 minutes), gave the same verdict with
the release bars applied::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eif_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` with an empty HOME in a fresh clone ran in 1,124 s at
``8d13917`` (run B8, an otherwise idle machine) and in 1,054 s at
``38062cd`` (run B9, with the release run above beside it). B9 adds the
gating bench at three lanes and its faulty copy of the derivative, and
both passed.

