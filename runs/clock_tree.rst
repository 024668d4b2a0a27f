Core clock structure
====================

The first full pass (F1) missed every clock target: insertion delay 297.3
to 405.5 ps at SS (extracted), skew 108.2 ps at SS and 80.7 ps at FF, and
64.5 ps of register clock slew at TT. Its tree was the builder's, rooted at
the sinks' centroid behind a two-buffer trunk. Each of the 54 clock gates
drives 6 to 273 registers spread over a lane, and the builder gave each
gate's output a tree of three levels of its own. A gated register then sat
about 220 ps behind its gate's clock pin, and the free-running registers got
chains of up to eight delay buffers to match (F1's removal path shows
``delaybuf_31`` to ``delaybuf_38`` in a row). Skew between gated and
free-running branches was also the cause of most hold misses
(``runs/hold_repair.rst``).

Structure
---------

The structure is now built by ``flow/7_cts.tcl`` from the floorplan rather
than by the builder:

- Every clock gate is copied to the leaves. Its registers are split by
  location into groups of at most 24 within 50 um (half-perimeter), and each
  group gets its own ``ICGx5`` beside it, with the same enable and test
  enable. Free-running registers get a ``BUFx4f`` leaf buffer per group, and
  every SRAM clock pin a ``BUFx4f`` of its own beside the pin.
- Levels of buffers then group the leaf drivers by location: ten a
  ``BUFx12f`` at the first level, four a ``BUFx16f`` above it, each level's
  diameter twice the last, until one root buffer drives four. Every leaf
  driver therefore sits exactly three levels below the root.
- A trunk of ``BUFx16f`` every 65 um runs north along the west end from the
  corner pin and then east to the root.
- Delay buffers (``BUFx2``, LVT) go in front of early gates and leaf
  buffers only, up to the latest register of the clock.
- All tree cells are SLVT.

Trials on one placement
-----------------------

All on run R2's placement (commit ``2f45a07`` plus the tree script as it
stood), parasitics estimated from placement, latest register before and
after balancing at SS, then the clock report:

================================================  ===========  ================  =========  ===============
Trial                                             Latest (ps)  SS range (ps)     Skew SS    Hold ends (1)
================================================  ===========  ================  =========  ===============
Builder, gate copies at the leaves (2)            446.0        n/a               150.9 (3)  6,665
Own levels, fanout 10 to the root, LVT            378.4        346.7 to 385.2    38.5       n/a
Own levels, fanout 4 above level 1, LVT           389.3        356.3 to 395.8    39.5       n/a
Same, SLVT tree cells                             333.0        299.9 to 338.4    38.5       5,037
================================================  ===========  ================  =========  ===============

(1) Endpoints within the 15 ps hold margin before repair, from the stage log.

(2) The builder takes gate clock pins for macro pins and grouped them by four
within 168 um until given ``-macro_clustering_size``; it also built its own
latency balance between its macro and register trees (five delay buffers,
150 ps, ahead of the register tree).

(3) ``report_clock_skew``, which counts the SRAM pins.

The builder was dropped after the first trial. The second trial's root drove
eight branches across the core (89 fF, 76 ps) and the level below it 78 ps,
so the upper levels take four branches each. That added a level and did not
pay by itself, but it left each level within its budget, and SLVT cells took
57 ps off the same structure.

Run R3
------

Run R3 (commit ``08a9365`` with the M5 grid change of ``0b4edeb``) built the
structure on its own placement: 54 gates became 520 leaf gates, and 479 leaf
drivers hang on 64, 16 and 4 level buffers. The clock report
(``scripts/clock_report.tcl``) gave:

==================  ================  =========  =========  ===============
Database            core_clk SS (ps)  Skew SS    Skew FF    Slew TT (ps)
==================  ================  =========  =========  ===============
7_cts, placement    306.7 to 341.0    34.3       26.6       42.2
8_groute, routes    295.6 to 338.1    42.4       28.5       50.3
6_final, extracted  260.1 to 304.5    44.4       30.4       44.7
==================  ================  =========  =========  ===============

At FF the extracted range is 175.8 to 206.2 ps, and the 16 SRAM pins arrive
at 268.6 to 302.1 ps at SS. The extracted figures are before any ECO.

The latest register's clock path at SS on global-route parasitics, against
the budget of the specification (Floorplan and clocking)::

    core_clk (in)                       7.3     7.3
    clock_trunk_0 .. 3  (4 x BUFx16f)  108.1   115.4
    clock_root_core_clk                 34.8   150.2
    clock_level3                        51.3   201.5
    clock_level2                        41.1   242.7
    clock_level1                        31.3   274.0
    clock_delay_32 (balance)            33.9   307.9
    ..u_icg_copy2/GCLK (leaf gate)      28.5   336.4
    ingress_hash[25]/CLK                 1.7   338.1

Setup after global route has 148.2 ps of slack at SS and hold 5.1 ps at FF
with the flow's constraints. Hold repair after the tree added 2,868 buffers
(4.75% of standard-cell area) and found 1,915 endpoints within its 10 ps
margin. Global-route hold repair found 4.
