Release 1.0
===========

Release 1.0 is commit ``c64d94b``. Its RTL, bench, constraints and flow are
those that signed off in run F8, and run F9 rebuilt the block from them in a
fresh clone with an empty build folder. F9's sign-off gave::

    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure equal to F8's (``runs/signoff.csv``), and the clock report
and all of the project's checks passed on the same database. The release run
(``signoff run signoff/eif.toml --release``) at ``c64d94b`` on F8's database
gave the same verdict. F9's ``8_groute``, ``9_route``, ``9_eco`` and
``6_final`` databases were equal to F8's byte for byte (``runs/signoff_f7_f8.rst``).

Run F10 built release 1.0 once more, with ``make gds NUM_THREADS=8`` in a
fresh clone of ``705e5ca`` (the same design, bench, constraints and flow as
``c64d94b``) with an empty build folder, in 65 minutes. Its ``9_route.odb``
and ``6_final.odb`` are again equal to F9's byte for byte (the GDS differs
only in its time stamp). After the clone was brought to ``3ee09ba``, whose
1.0 files are unchanged, every stage stayed up to date and ``make signoff``
gave::

    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as F8, and the clock report and every project check
passed. F10's stage times were 19, 16, 15, 15, 73, 171, 182, 371, 1,406,
1,534, 116 and 17 s from synthesis to GDS, with other runs on the machine,
and the sign-off took 944 s.

Machine time
------------

F9 was one ``make signoff NUM_THREADS=8`` from an empty build folder, started
at 11:55 and ended at 13:50 on 2026-12-26, 1 hour 55 minutes in all. The
stage times are the stage script's own ``done in`` lines. Three sign-off runs
on F8's database and a CI run shared the machine from 12:07 to 13:08, during
the detailed route and the ECO stage, so those two stages ran slower than
alone (F8's detailed route took 21 minutes, F9's 39).

======================================  ==========  ==========================================
Stage                                   Time (s)    Notes
======================================  ==========  ==========================================
synthesis (``1_synth``)                 20
scan swap                               18
floorplan                               17
pins                                    18
power grid                              80
placement                               192
clock tree                              160
global route                            320
detailed route                          2,366
ECO stage (``9_eco``)                   2,442       1,249 s extraction and timing in both modes,
                                                    33 s repair, 1,080 s for two route attempts
                                                    (the first stopped on DRT-1231)
finish (fill, extraction, reports)      86
GDS                                     13
synthesis to GDS                        5,732       1 h 36 min
``signoff run signoff/eif.toml``        982         16 min 22 s, DRC and IR drop the longest
clock report                            96
project checks                          90          hold share, Vt mix, utilization, scan shift,
                                                    four-state reset
whole run                               6,900       1 h 55 min
======================================  ==========  ==========================================

Worst paths
-----------

``runs/worst_paths_1_0.txt`` holds the three worst setup and hold paths of
each mode at SS and FF, and the timer's full report of the worst one, from
the release run's timing reports. It is written by
``scripts/worst_paths.py`` from the sign-off run's ``timing`` folder.

=====  ======  =====  ===========  ==========================================================
Mode   Corner  Check  Slack (ps)   Worst path
=====  ======  =====  ===========  ==========================================================
func   SS      setup  +188.8       ``lanes[0].u_lane.out_valid`` to port ``out_valid[0]``
func   SS      hold   +21.2        ``lanes[1].u_lane.r2_pass[52]`` to ``r2_pass[53]/SI``
func   FF      setup  +318.7       ``lanes[0].u_lane.out_parity_error`` to its port
func   FF      hold   +5.1         ``lanes[0].u_lane.a2_error[7]`` to ``r2_error[7]``
shift  SS      setup  +668.0       ``lanes[0].u_lane.rst`` to ``u_sync_core_reset.meta``
shift  SS      hold   +21.2        as in func
shift  FF      setup  +830.8       as at SS
shift  FF      hold   +5.1         as in func
=====  ======  =====  ===========  ==========================================================

What limits each:

- Setup in func is set by the east port budget. The output flops sit at the
  east end, and their 500 ps of output delay, counted from the mean clock
  arrival, leaves about 470 ps for clock to Q and the three buffers to the
  pin, of which the path takes 285 ps at SS.
- Hold in func at FF is the ECO stage's repair margin. The stage repairs
  every endpoint to 5 ps, and the worst, a stage register whose capture leaf
  is 38 ps later than its launch leaf, lands on it.
- Hold at SS is a scan hop from QN to the next flop's SI, between two clock
  gate copies of one stage group, one of them behind a delay buffer.
- Setup in shift is the 1.0 ns bound on the crossings, here the core's
  reset state into the fabric synchronizer. Every other shift path has the
  10 ns shift period.
- Shift hold equals func hold, since the same SI hops are the worst in
  both modes.
