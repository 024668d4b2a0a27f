First detailed routes
=====================

The first detailed route ran on a copy of an earlier two-lane placement with
fill and decap cells placed ahead of the router. Its first pass took
21 minutes on 8 threads and ended with 7,696 violations, most of them
end-of-line keep-out, short and recheck markers on M2 to M4::

    [INFO DRT-0199]   Number of violations = 7696.
    Recheck             12   1616      0   1000      0    246 ...
    eolKeepOut           0   1269      0    196      0    444 ...

The run was stopped at the end of its time slot. We moved fill after routing
and use plain fillers only, since decap cells added after routing can break
spacing to the wires (``flow/10_finish.tcl``). The next route, on the P2
placement without fill, was at 80% of its first pass after 15 minutes with
3,877 violations, so the fill was not the main cost. That run was stopped to
give its cores to the run with the hold fix of ``runs/hold_repair.rst``.

Run D1 (commit ``bb0b1d2``, no fill) ended its first pass after 25 minutes
with the same pattern::

    [INFO DRT-0199]   Number of violations = 7795.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Recheck             14   1948      0   1176      0    295 ...
    eolKeepOut           0   1302      0    133      0    289 ...
    Short                0    588     17    127      7    181 ...

Global routing of the same database had no overflow and 25.6% use of M2
(G1), so the markers are local. The layout picture shows why: the placer
packed the logic into the 10 um pin channels between facing macros and into
the mouths of the macro rows, while the middle of the core is nearly empty.
It then converged in nine passes to no violation, in about 80 minutes
(``runs/signoff_f1.rst``). The next run should still hold the channel
density down (soft blockages or a placement density cap in the channels),
which should shorten the route, rather than change router settings.

Run R3 (commit ``08a9365``, M5 grid of ``0b4edeb``) placed at a density of
0.40 instead of 0.62, which moved the logic out of the pin channels and row
mouths (``runs/place_lanes2_r3.png``). Global route had no overflow, with
M2 at 28.1% and M3 at 25.6%. The first detailed-route pass took 6 minutes
on 8 threads with fewer markers::

    [INFO DRT-0199]   Number of violations = 6216.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Recheck             10   1421      0    920      0    232 ...
    eolKeepOut           0   1074      0    221      0    214 ...
    Short                0    480     20    148     12     75 ...

The route then converged in seven passes (6,216, 742, 339, 2, 1, 1, 0) to no
violation, in 18 minutes against D1's 80:

=====  =================  ================  ==========  ======================
Run    Placement density  First pass (min)  Markers     Route to 0 (min)
=====  =================  ================  ==========  ======================
D1     0.62               25                7,795       about 80, nine passes
R3     0.40               6                 6,216       18, seven passes
=====  =================  ================  ==========  ======================
