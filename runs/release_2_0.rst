Release 2.0 and the rebuild of all three releases
=================================================

Release 2.0 is the 1.25 GHz grade of release 1.1, run H1
(``runs/grade_1250mhz.rst``). The flow scripts of release 1.0 take the
grade's settings by ``SPEED_GRADE``, so the constraints, the stage settings
and the ECO stage changed for the grade, and every 1.0 and 1.1 stage reruns
once on a new checkout. This record shows that they still give release
1.0's and 1.1's databases, and gives the duration of a whole ``make
signoff`` with the grade added.

Before the grade
----------------

Run F12 is ``make signoff NUM_THREADS=8`` in a fresh clone of ``dbfd5dd``
with an empty build folder, the last commit of release 1.1. It gave SIGNOFF
PASS for 1.0 (28 checks) and for 1.1 (29 checks), the lock check not
applicable outside the project's checkout, and the clock report and every
project check passed on both databases, with every figure equal to the
README's. It took 62 minutes: 30 for 1.0's stages to GDS (detailed route 11,
ECO stage 12), 10 for the ECO's stages, and 22 for both sign-offs, clock
reports and checks. Its logs are not kept here.

Release 1.0 with the new constraints
------------------------------------

The constraint files now take the core period from ``CLOCK_PERIOD_PS`` and
derive the port budgets and the crossing bound from it (40%, 50%, 25% and
100% of the period), and the placement, tree, global-route, ECO and finish
stages count that setting in their stamps. At 1000 ps the files give the
same constraints as before. Run V1 rebuilt release 1.0 at ``9594c5f`` from
scan swap to global route in a build folder of its own, and
``2_scan_swap.odb`` to ``8_groute.odb`` are equal byte for byte to F10's,
which F9 and F8 also give.

CI
--

Run B5 is ``.ci/run`` with an empty HOME in a fresh clone of ``4c91271``
with an empty build folder. It passed in 1,134 s (19 minutes), with other
runs on the machine. The grade's placement took 6 minutes of that, the
mutants of 1.0 and of the grade 156 and 174 s. 1.1's mutants and coverage
are no longer run in CI, since the grade's run the same RTL and bench, and
1.0 is no longer placed in CI, since the grade runs every flow script
through placement.

The rebuild of all three
------------------------

Run F13 was ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``c1c53d0`` with an empty build folder, from 23:59 on 2026-12-26. The two
jobs build release 1.0 and its 1.1 ECO in one chain and the grade in the
other, so that two 8-thread stages run side by side. Release 1.0's
``1_synth.v`` to ``6_final.odb`` came out equal byte for byte to F10's, and
so did the grade's databases through ``9_route.odb`` to H1's. The grade's
ECO stage did not: it ran with release 1.0's settings, repairing hold on
placement estimates with no join, and ended at +4.1 ps of hold at FF::

    eco: 120 cells new or changed, 414 nets to route, 176 of them for wires over those cells

The grade's make runs below the one for release 1.0, which exports
``ECO_HOLD_ON_EXTRACTION`` and ``ECO_JOIN_CUT_WIRES`` as 0, and the grade's
``?=`` kept those values. In H1 the grade's make had been started alone, so
the stage took the grade's own. The run was stopped during the sign-offs,
and ``a7a1001`` sets both settings by the grade whatever the environment
holds. With it, ``make grade_1250mhz`` below a 1.0 make finds every stage of
H1 up to date.

Run F14 is the same ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``a7a1001`` with an empty build folder, from 01:00 on 2026-12-27. It gave::

    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_mtu_tags: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the clock report and every project check passed on all three databases.
Release 1.0's ``6_final.odb`` and release 1.1's are equal byte for byte to
F10's and E2's, and the grade's ``9_route.odb``, ``9_eco.odb`` and
``6_final.odb`` to H1's. The GDS files differ from the earlier ones only in
their time stamps.

The stage times below are the stage logs' end times less the end of the
stage before, with the two chains side by side, so each stage shared the
machine with one of the other chain, and other runs shared it too. They
depend on that load. The same command in a fresh clone of ``443e692`` with an
empty build folder, on an otherwise idle machine, gave the same verdicts and
figures in 67 minutes, with each detailed route near 10 minutes.

==================  ==========  ==========  ==========
Stage               1.0 (s)     1.1 (s)     2.0 (s)
==================  ==========  ==========  ==========
sources                         4           4
synthesis           24          25          20
cones                           17
scan swap           14                      14
floorplan           13                      13
pins                13                      13
power grid          62                      62
placement           150                     151
clock tree          122                     154
global route        283                     263
detailed route      1256                    1252
patch and route                 986
hold stage                      66
ECO stage           1375        112         2114
finish              94          106         102
GDS                 11          19          12
sign-off, clock     1268        1180        1370
report and checks
==================  ==========  ==========  ==========

The whole run took 7,374 s (2 hours 3 minutes) and ended at 03:03, with make's exit status 0. The 1.0 chain reached its GDS at 57 minutes
and the grade at 70, and release 1.1 starts only after 1.0's sign-off, so
1.1's stages and sign-off set the end.
