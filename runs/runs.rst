Runs
====

Each run names the commit whose files it ran. Slack is functional mode at the
slow corner with 5% OCV, from placement parasitics unless the stage says
otherwise. Hold before the clock tree is at ideal clocks and is repaired by
the tree stage. Records of the runs that decided something are beside this
file.

=====  ============  =======  ==================  ========  ========  ===========  ========  =======  ================================  ======================
Run    Commit        Lanes    Stage reached       WNS (ps)  TNS (ps)  Hold (ps)    Overflow  DRC      Area                              Record
=====  ============  =======  ==================  ========  ========  ===========  ========  =======  ================================  ======================
S1     10149d0       2 and 3  synthesis           n/a       n/a       n/a          n/a       n/a      20,588 / 29,799 cells             lane_count.rst
P1     ef8a62b       2        placement           +144      0         -6.9 ideal   n/a       n/a      core 234.8 x 146.9 um, 54%
P3     fa2c70f       3        placement           +7.4      0         -14.2 ideal  8 (GR)    n/a      core 286.3 x 179.0 um, 54%        member_select.rst
P4     9307c9b       3        placement           +177.6    0         -12.8 ideal  n/a       n/a      core 286.3 x 179.0 um, 54%        member_select.rst
C1     9307c9b       3        clock tree          +40 (2)   0         -92.6        n/a       n/a      1,680 clock buffers               cts_trial_lanes3.rst
P2     1ffa06a       2        placement           +202.3    0         -14.6 ideal  n/a       n/a      core 234.8 x 146.9 um, 53.5%
B3     1ffa06a       2        bench and mutants   n/a       n/a       n/a          n/a       n/a      throughput 100%, latency 11,
                                                                                                      mutants 90% and 85%
P5     bb0b1d2       2        placement           +166.5    0         -13.9 ideal  n/a       n/a      core 234.8 x 146.9 um, 53.5%
C2     bb0b1d2       2        clock tree          +143.6    0         -45.7 (2)    n/a       n/a      1,165 clock buffers, hold         hold_repair.rst
                                                                                                      buffers 4.96%
C3     21436c4       2        clock tree          +143.6    0         -29.8 (2)    n/a       n/a      7,560 hold buffers, 11.5%         hold_repair.rst
G1     bb0b1d2       2        global route        +154.3    0         -40.4 (2)    0         n/a      386,027 um of wire, hold -53.0
                                                                                                      ps at FF
D1     bb0b1d2       2        detailed route      n/a       n/a       n/a          0         0 (3)    see below                         route_first.rst
B4     6337085       2        CI, fresh clone     n/a       n/a       n/a          n/a       n/a      coverage 100% / 99.5%, all pass
C4     bb0b1d2 (1)   2        clock tree          +156.4    0         -38.6 (2)    n/a       n/a      887 clock buffers, skew 65.7 ps
F1     bb0b1d2 (4)   2        sign-off            +164.6    0         -58.6        0         0        die 36,114 um2, cells 4,453 um2   signoff_f1.rst
R2     2f45a07 (5)   2        clock tree trials   +158.5    0         -30.5 (2)    n/a       n/a      density 0.40, tree trials         clock_tree.rst
R3-C   08a9365 (6)   2        clock tree          +145.1    0         +7.0 (2)     n/a       n/a      2,868 hold buffers, 4.75%         clock_tree.rst
R3-G   08a9365 (6)   2        global route        +148.2    0         +5.1 (2)     0         n/a      409,820 um of wire                clock_tree.rst
R3-D   08a9365 (6)   2        detailed route      n/a       n/a       n/a          0         0        18 minutes, seven passes          route_first.rst
F2     08a9365 (6)   2        sign-off            +193.3    0         -23.6 (7)    0         0        91.5 mW, IR drop 0.79%            signoff_f2.rst
F3     a4e102a (8)   2        sign-off            +191.8    0         -0.1         0         0        SIGNOFF OPEN, 27 checks pass      signoff_f4.rst
F4     7bdba93       2        sign-off            +174.4    0         -7.1         0         0        fabric slew 64.2 ps, 3 pins       signoff_f4.rst
F5     580554e (9)   2        sign-off            +161.2    0         -5.4         0         0        55 hold ends, clock slew 61.7 ps  signoff_f5_f6.rst
F6     8372148 (9)   2        sign-off            +179.0    0         -1.7         0         0        3 hold ends, clock slew 63.9 ps   signoff_f5_f6.rst
F7     e43b67a (10)  2        sign-off            +187.9    0         +0.8         0         0        clock slew 36.2 ps, ECO clean     signoff_f7_f8.rst
F8     2c44f08 (10)  2        sign-off            +188.8    0         +5.1         0         0        ECO 3 hold buffers, 92.3 mW       signoff_f7_f8.rst
F9     34173c1 (11)  2        sign-off            +188.8    0         +5.1         0         0        clean rebuild, equal to F8        signoff_f7_f8.rst
F10    3ee09ba (12)  2        sign-off            +188.8    0         +5.1         0         0        release 1.0 rebuilt, equal to F8  release_1_0.rst
E0     3ee09ba (13)  2        ECO, stopped        +122.5    0         -23.1        0         0        1.1, hold short at FF             eco_mtu_tags.rst
E1     a4d9ef5 (13)  2        ECO, failed         +122.5    0         +5.1         0         0        1.1, 218 nets unrouted (14)       eco_mtu_tags.rst
E2     4b67c1f (13)  2        ECO sign-off        +140.6    0         +5.1         0         0        1.1, 145 cells added, record run  eco_mtu_tags.rst
F11    b824c94 (15)  2        sign-off, both      +140.6    0         +5.1         0         0        1.0 and 1.1 in one make signoff   eco_mtu_tags.rst
F12    dbfd5dd (16)  2        sign-off, both      +140.6    0         +5.1         0         0        fresh clone, 62 minutes           release_2_0.rst
V1     9594c5f (17)  2        global route        +165.9    0         +10.0 (2)    0         n/a      1.0 rebuilt, equal to F10         release_2_0.rst
H1-P   9594c5f (18)  2        placement, 0.8 ns   +71.4     0         -5.2 ideal   n/a       n/a      18,479 um2, 54%                   grade_1250mhz.rst
H1-C   9594c5f (18)  2        clock tree, 0.8 ns  +40.1     0         +9.3 (2)     n/a       n/a      149 tree cells, hold 4.59%        grade_1250mhz.rst
H1-G   9594c5f (18)  2        global route        +43.3     0         +0.8 (2)     0         n/a      410,138 um of wire                grade_1250mhz.rst
H1-D   9594c5f (18)  2        detailed route      n/a       n/a       n/a          0         0        24 minutes, four passes           grade_1250mhz.rst
H1-E   74c61b4 (18)  2        ECO stage           +62.2     0         -7.2, +4.4   0         0        130 delay buffers, two routes     grade_1250mhz.rst
H1-F   74c61b4 (18)  2        sign-off, 0.8 ns    +62.2     0         +4.4         0         0        114.3 mW, record run              grade_1250mhz.rst
B5     4c91271       2        CI, fresh clone     n/a       n/a       n/a          n/a       n/a      19 minutes, all pass              release_2_0.rst
F13    c1c53d0 (19)  2        sign-off, stopped   n/a       n/a       +4.1 (2.0)   0         0        grade ECO with 1.0's settings     release_2_0.rst
F14    a7a1001 (20)  2        sign-off, three     +62.2     0         +4.4         0         0        three SIGNOFF PASS, 2 h 3 min     release_2_0.rst
T1-P   3344ead       3        placement           +218.5    0         -8.8 ideal   n/a       n/a      27,467 um2, 54%                   lanes3_tree.rst
T1-C   3344ead       3        clock tree          +159.9    0         +9.5         n/a       n/a      released tree, 375.2 to 417.5 ps  lanes3_tree.rst
T1-G   3344ead       3        global route        +125.2    0         +2.6 (2)     0         n/a      686,672 um, 356.7 to 410.5 ps     lanes3_tree.rst
T2-C   3344ead (21)  3        tree, stopped       n/a       n/a       n/a          n/a       n/a      upper fanout 6, same four levels  lanes3_tree.rst
T3-C   3344ead (21)  3        clock tree          n/a       n/a       n/a          n/a       n/a      regions, comb, 330.1 to 366.3 ps  lanes3_tree.rst
T4-C   3344ead (21)  3        clock tree          n/a       n/a       n/a          n/a       n/a      shortest-path spine, 337.2 to     lanes3_tree.rst
                                                                                                      367.9 ps
T5-G   3344ead (21)  3        global route        +91.2     0         +8.2 (2)     0         n/a      routed tree 346.2 to 426.1 ps     lanes3_tree.rst
T6-R   3344ead (21)  3        tree, global route  n/a       n/a       n/a          n/a       n/a      main line and ribs, 321.9 to      lanes3_tree.rst
                                                                                                      397.5 ps, skew 75.6
T7-R   3344ead (21)  3        tree, global route  n/a       n/a       n/a          n/a       n/a      hubs, 330.7 to 403.3 ps           lanes3_tree.rst
T8-R   3344ead (21)  3        tree, global route  n/a       n/a       n/a          n/a       n/a      bands, routed balance, 348.6 to   lanes3_tree.rst
                                                                                                      401.6 ps, skew 52.9
T9-C   3796857       3        clock tree          +136.3    0         +6.1         n/a       n/a      main line and ribs, 5.83% hold    release_3_0.rst
T9-G   3796857       3        global route        +58.4     0         +4.2 (2)     0         n/a      686,775 um, 336.8 to 399.2 ps     release_3_0.rst
T9-D   3796857       3        detailed route      n/a       n/a       n/a          0         0        4 passes, 33 minutes, 303.4 to    release_3_0.rst
                                                                                                      368.7 ps extracted
T9-E   3796857       3        ECO stage           +44.7     0         -2.0, -0.9   0         0        27 delay buffers, one route       release_3_0.rst
T9-F   3796857       3        sign-off            +44.7     0         -1.4         0         0        SIGNOFF FAIL, 27 pass, 141.0 mW   release_3_0.rst
T10-E  d6cefa3 (22)  3        ECO stage, trial    +43.8     0         -0.5         0         0        margin 10 ps, 286 delay buffers   release_3_0.rst
T11-E  500fc8d (23)  3        ECO stage, trial    +74.1     0         +4.6         0         0        regions balanced, 13 removed, 42  release_3_0.rst
                                                                                                      added, 281.7 to 344.1 ps, 2 slew
                                                                                                      pins over
T12-E  e1a360f (24)  3        ECO stage           +74.0     0         +5.0         0         0        balance, 3 hold rounds, 285 hold  release_3_0.rst
                                                                                                      buffers, 1 slew buffer, 6,819 s
T12-F  e1a360f (24)  3        sign-off            +74.0     0         +4.8         0         0        SIGNOFF PASS, 28 pass, 281.7 to   release_3_0.rst
                                                                                                      344.1 ps, 141.1 mW
F15    8a4623d (25)  2 and 3  sign-off, three     +62.2     0         +4.4         0         0        three SIGNOFF PASS, equal to F14  release_3_0.rst
B6     3796857       2 and 3  CI, fresh clone     n/a       n/a       n/a          n/a       n/a      17.5 minutes, all pass            release_3_0.rst
B7     cd40a82       2 and 3  CI, fresh clone     n/a       n/a       n/a          n/a       n/a      16.5 minutes, all pass            release_3_0.rst
B8     8d13917       2 and 3  CI, fresh clone     n/a       n/a       n/a          n/a       n/a      18.7 minutes, all pass            release_3_0.rst
F16    ad7dbba (26)  2 and 3  sign-off, all four  +62.2     0         +4.4         0         0        four SIGNOFF PASS, equal to F14   release_3_0.rst
                                                                                                      and T12, 4 h 3 min
F16-R  ad7dbba       3        sign-off, release   +74.0     0         +4.8         0         0        SIGNOFF PASS with --release, 29   release_3_0.rst
                                                                                                      pass
B9     38062cd       2 and 3  CI, fresh clone     n/a       n/a       n/a          n/a       n/a      17.6 minutes, all pass            release_3_0.rst
K1     d39905d (27)  2        sign-off, 1.2       +203.8    0         +5.1         0         0        SIGNOFF PASS, 28 pass, record     release_1_2.rst
                                                                                                      written, 92.2 mW
K2     d39905d (29)  2        sign-off, 2.1       +51.1     0         +3.3         0         0        28 pass, gatesim fails on         release_1_2.rst
                                                                                                      scan_hold's stimulus quota
K3     d39905d (28)  3        sign-off, 3.1       +113.2    0         +3.7         0         0        SIGNOFF PASS, 28 pass, record     release_1_2.rst
                                                                                                      written, ECO 48 minutes
L1     c548e81 (30)  2        sign-off, 1.2       +203.8    0         +5.1         0         0        SIGNOFF PASS, 29 pass             release_1_2.rst
L2     8149701 (30)  2        sign-off, 2.1       +51.1     0         +3.3         0         0        SIGNOFF PASS, 30 pass             release_1_2.rst
L3     8149701 (30)  3        sign-off, 3.1       +113.2    0         +3.7         0         0        SIGNOFF PASS, 29 pass             release_1_2.rst
B10    8149701       2 and 3  CI, fresh clone     n/a       n/a       n/a          n/a       n/a      12.2 minutes, all pass            release_1_2.rst
F17    7dcd80c (31)  2 and 3  sign-off, three     +203.8    0         +3.3         0         0        three SIGNOFF PASS, equal to K1   release_1_2.rst
                                                                                                      to K3, 1 h 51 min
M1     eacbaa1 (32)  2        GDS, 1.3            +118.3    0         +4.6         0         0        40 minutes from synthesis         release_1_3.rst
M2     eacbaa1 (32)  2        GDS, 2.2            +7.7      0         +4.5         0         0        48 minutes from synthesis         release_1_3.rst
M3     eacbaa1 (32)  3        GDS, 3.2            +137.3    0         +5.1         0         0        ECO stage 78 minutes, every net   release_1_3.rst
                                                                                                      routed again
N1     a6bf2c1 (33)  2        sign-off, 1.3       +118.0    0         +4.6         0         0        SIGNOFF PASS, 28 pass, record     release_1_3.rst
                                                                                                      written, mutants 86.7% / 90%
N2     a6bf2c1 (33)  2        sign-off, 2.2       +7.1      0         +4.5         0         0        SIGNOFF PASS, 29 pass, record     release_1_3.rst
                                                                                                      written, mutants 86.7% / 85%
N3     a6bf2c1 (33)  3        sign-off, 3.2       +137.1    0         +5.0         0         0        SIGNOFF PASS, 28 pass, record     release_1_3.rst
                                                                                                      written, mutants 86.7% / 95%
N4     a1fd239 (34)  2        sign-off, 1.3       +118.0    0         +4.6         0         0        SIGNOFF PASS, 29 pass, mutants    release_1_3.rst
                                                                                                      93.3% / 90%
N5     a1fd239 (34)  2        sign-off, 2.2       +7.1      0         +4.5         0         0        SIGNOFF PASS, 30 pass, mutants    release_1_3.rst
                                                                                                      93.3% / 85%
N6     a1fd239 (34)  3        sign-off, 3.2       +137.1    0         +5.0         0         0        SIGNOFF PASS, 29 pass, mutants    release_1_3.rst
                                                                                                      90% / 95%
F18    800be5b (35)  2 and 3  sign-off, three     +7.1      0         +4.5         0         0        three SIGNOFF PASS, equal to M1   release_1_3.rst
                                                                                                      to M3, 2 h 22 min
B11    a1fd239       2 and 3  CI, fresh clone     n/a       n/a       n/a          n/a       n/a      12.0 minutes, all pass            release_1_3.rst
=====  ============  =======  ==================  ========  ========  ===========  ========  =======  ================================  ======================

(1) C4 ran the clock tree stage of commit bb0b1d2 on C2's placement, with
leaf clusters of at most 30 sinks within 60 um given in the environment
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER_UM``). The next commit made
them the defaults.

(2) With the flow's constraints, in which scan_en is free. Global route
slack (G1) uses global-route parasitics.

(3) D1 converged to 0 violations in nine passes, about 80 minutes on 8
threads (``runs/signoff_f1.rst``).

(4) F1 read the routed database of bb0b1d2 after its finish stage was rerun
with the net renaming of af35900. Its slack is the command's, extracted, over
both modes and all corners; DRC counts rules beyond a stock block's.

(5) R2 ran the flow of ``2f45a07`` through placement and then the tree
trials of ``runs/clock_tree.rst`` on that placement; the slack is the SLVT
trial's.

(6) R3 ran ``08a9365`` with the M5 grid change of ``0b4edeb``, which is in
its power grid stage.

(7) Removal in shift mode at the reset synchronizer; functional hold was
-1.0 ps at FF at one SRAM address pin.

(8) F3 ran the flow of ``a4e102a`` with the reset removal repair and the
global-route hold margin of 10 ps that ``7bdba93`` commits, through detailed
route and finish without an ECO.

(9) F5 and F6 ran ``make signoff`` in a fresh clone with an empty build
folder, every stage from synthesis on.

(10) F7 built synthesis to detailed route in a fresh clone of ``5c462a6``
with an empty build folder. Those stages stayed up to date at ``e43b67a``
(F7) and ``2c44f08`` (F8, a copy of the folder), where the ECO stage and
everything after it ran.

(11) F9 ran ``make signoff`` in a fresh clone of ``34173c1`` with an empty
build folder, and its sign-off at ``c64d94b``.

(12) F10 built every 1.0 stage with ``make gds`` in a fresh clone of
``705e5ca`` with an empty build folder. Its ``6_final.odb`` equals F8's and
F9's byte for byte. The clone was then brought to ``3ee09ba``, where those
stages stayed up to date and ``make signoff`` ran the 1.0 sign-off, the clock
report and the checks.

(13) E0, E1 and E2 are the release 1.1 ECO on F10's database in the same
clone. E0 (``3ee09ba``) was stopped in the 1.0 ECO stage, E1 (``a4d9ef5``)
failed in the finish stage, and E2 (``4b67c1f``) ran the ECO stages anew
with ``make eco_mtu_tags_signoff``. Slack is the ECO stage's own, extracted,
over both modes, before its repair.

(14) Nets without wires, not router violations: the detailed router skipped
218 nets that had no guides, and the finish stage's routing check stopped.

(15) F11 is one ``make signoff NUM_THREADS=8`` in the same clone at
``b824c94``, with every stage of 1.0 and of the ECO up to date: the 1.0
sign-off, its clock report and checks, then the ECO's. Slack is 1.1's.

(16) F12 is ``make signoff NUM_THREADS=8`` in a fresh clone of ``dbfd5dd``
with an empty build folder: SIGNOFF PASS for 1.0 (28 checks) and 1.1 (29),
the lock check not applicable outside the project's own checkout, every
figure equal to F8's and E2's, 62 minutes in all. Its logs are not kept
here.

(17) V1 rebuilt release 1.0 from scan swap to global route at ``9594c5f``,
whose constraints take the core period from the flow's settings, in a
separate build folder. ``2_scan_swap`` to ``8_groute`` are equal to F10's
databases byte for byte. Its slack is the global-route stage's.

(18) H1 is the 1.25 GHz grade, ``SPEED_GRADE=1250mhz``, in
``build/eif_1250mhz``: synthesis to detailed route at ``9594c5f`` and the ECO
stage, finish and sign-off at ``74c61b4``, whose earlier stages are up to
date. Slack through global route is the flow's (``constraints/eif_flow.sdc``
at 0.8 ns), from the ECO stage on it is extracted, and hold is at FF. The
ECO stage's hold is before and after its repair.

(19) F13 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone with an
empty build folder. Release 1.0's databases came out equal to F10's, and
the grade's through detailed route equal to H1's; its ECO stage took release
1.0's settings from the environment, and the run was stopped in the
sign-offs. The hold figure is the grade's ECO stage's, extracted, at FF.

(20) F14 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``a7a1001`` with an empty build folder: release 1.0, its 1.1 ECO and the
1.25 GHz grade, each with its sign-off, clock report and checks. Every
database equals the earlier run's byte for byte (F10, E2, H1). Slack is the
grade's.

(21) T2 to T8 are builds of the tree stage on T1's placement in a scratch
folder, from working files between ``3344ead`` and ``3796857``, each judged
by the clock report (T2 to T4 on placement estimates, T6 to T8 on a global
route of their own database). T5 was also carried through the global-route
stage in the build folder. The committed tree stage is T8's, with delay
buffers counted at their delay at SS.

(22) T10-E ran the derivative's ECO stage on T9's ``9_route.odb`` in a
scratch folder with ``ECO_HOLD_MARGIN_PS=10`` on make's command line. Its
database was not carried on.

(23) T11-E ran the derivative's ECO stage of ``500fc8d`` on T9's
``9_route.odb`` in a scratch folder, then the finish stage, the clock
report and ``signoff run --only electrical,slack,clocks`` on its database.
Slack and hold are sign-off's.

(24) T12 is ``make lanes3 NUM_THREADS=8`` at ``e1a360f`` in T9's build
folder, where every stage through detailed routing was up to date, then
``signoff run signoff/eif_lanes3.toml --record``, the clock report and the
project's checks. The ECO stage's hold is its own, extracted, at FF.

(25) F15 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``8a4623d`` with an empty build folder. Its derivative was stopped in
detailed routing, which stopped make from starting 1.0's finish stage, and
``make signoff_releases NUM_THREADS=8`` in the same clone carried on from
the stages already stamped. Slack is the grade's.

(26) F16 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``ad7dbba`` with an empty build folder, all four configurations built from
synthesis. Slack is the grade's. The derivative's setup is +74.0 ps at SS
and its hold +4.8 ps at FF, as in T12.

(27) K1 is ``make gds NUM_THREADS=8`` from synthesis in an empty build
folder with the RTL and flow of ``d39905d`` (release 1.2), then ``signoff
run signoff/eif.toml --record``, the clock report and the project's checks.
Slack is sign-off's.

(28) K3 is ``make lanes3 NUM_THREADS=8`` from synthesis in an empty build
folder with the RTL and flow of ``d39905d`` (release 3.1), then ``signoff
run signoff/eif_lanes3.toml --record``, the clock report, the project's
checks and ``make mutant_26``. Slack is sign-off's; the worst hold is at SS.

(29) K2 is ``make grade_1250mhz NUM_THREADS=8`` from synthesis in an empty
build folder with the RTL and flow of ``d39905d`` (release 2.1), then
``signoff run signoff/eif_1250mhz.toml --record`` at 0.8 ns, the clock
report and the project's checks. Slack is sign-off's at 0.8 ns.

(30) L1 to L3 are ``signoff run`` again on the databases of K1, K2 and K3
with the bench of ``c548e81``, whose RTL and flow equal ``d39905d``'s, the
record compared against the K runs' rows.

(31) F17 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``7dcd80c`` with an empty build folder, all three releases built from
synthesis. Slack is 1.2's setup and 2.1's hold.

(32) M1 to M3 are ``make gds``, ``make grade_1250mhz`` and ``make lanes3``
with ``NUM_THREADS=8`` from synthesis in an empty build folder with the RTL
and flow of ``eacbaa1``, M1 and M3 side by side and M2 once M1 had built.
Slack and hold are the ECO stage's own, extracted, at SS and at FF.

(33) N1 to N3 are ``signoff run --record`` on the databases of M1 to M3
with the bench of ``a6bf2c1``, N1 at 4 jobs and N2 and N3 side by side at 7
(the grade with ``CLOCK_PERIOD_PS=800``), then the clock report and the
project's checks, and ``make mutant_26`` after N3. Slack and hold are
sign-off's. ``make views``, ``make views_1250mhz`` and ``make
views_lanes3`` at ``a6bf2c1`` found every stage up to date by content.

(34) N4 to N6 are ``signoff run`` again on the databases of M1 to M3 with
the bench of ``a1fd239``, whose RTL and flow equal ``eacbaa1``'s, the
record compared against the N runs' rows, N4 and N5 one after the other at
4 jobs with N6 beside them.

(35) F18 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``800be5b`` with an empty build folder, all three releases built from
synthesis, with the bench before ``a1fd239``. Slack is the grade's setup
and hold.
