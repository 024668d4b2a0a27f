Three-lane derivative: first placement and the clock tree
=========================================================

Release 3.0 puts three lanes and 24 SRAMs into the three-lane outline
(``doc/specification.rst``, Three-lane derivative). The first gate was a full
placement of that floorplan, a global route without overflow, and release
1.0's tree stage on it, with the clock report read before any clock budget
was written. Every clock figure here is from ``scripts/clock_report.tcl``,
late-derated arrivals at every flop and SRAM clock pin, on placement
estimates unless a line says otherwise.

First placement (T1-P)
----------------------

At commit ``3344ead`` the derivative synthesized to 29,907 cells (9,728
flops) and placed without a macro, keep-out or tap fault. Placed timing at SS
with scan flops, clock gates, OCV and uncertainty, ideal clocks::

    worst slack max 218.5
    worst slack min -8.8
        218.5  read_data[]
        219.8  out_parity_error[]
        221.6  out_valid[]
        239.2  lanes[].u_lane.u_hash.odd[].a1_high_sum[]
        253.0  lanes[].u_lane.member[]

The worst class is the read register of the access engine, at the north
edge, from lane 1's port capture, and the east outputs come next. Every class
is inside its budget, so no RTL change was needed.

.. image:: place_lanes3_t1.png

Release 1.0's tree (T1-C and T1-G)
----------------------------------

The released stage built one more level than in release 1.0, because its
levels double their diameter and 1,038 leaf drivers over the larger core
split into 128, 32, 8 and 2 groups::

    cts: core_clk level 1, 128 buffers over 1038 inputs
    cts: core_clk level 2, 32 buffers over 128 inputs
    cts: core_clk level 3, 8 buffers over 32 inputs
    cts: core_clk level 4, 2 buffers over 8 inputs
    cts: 1 loads on the tree root, at (176.2, 89.0) um, trunk 254.4 um in 4 steps
    cts: balance gates: 1069 delay buffers

The global route had no overflow on any layer (686,672 um of wire, M6 at
25.5%), so the wall of macros between the west and east halves routes. It
left +125.2 ps of setup at SS and +2.6 ps of hold at FF. The clock report
on its routes::

    core_clk    SS       9166     356.7     410.5      53.8  373.0 to 404.0    lanes[2].u_lane.s_attributes[46]/CLK
    core_clk    FF       9166     251.3     289.7      38.4  257.5 to 281.7    lanes[2].u_lane.s_attributes[46]/CLK

The latest sinks lie all over the core (lane 2's VRF bank 1 in the
northwest, lane 2's member select in the northeast), so the tree is balanced
and simply deep: pin, four trunk buffers, a root, four levels, a leaf driver.

To read placement estimates against a layout, we ran the same report on
release 1.0's own tree database (F14): 311.5 to 360.6 ps on placement
estimates, 298.9 to 354.6 ps on its global routes, and 268.3 to 323.0 ps
extracted on the final layout. The estimates are about 37 ps high at the
latest sink.

Attempts
--------

=====  ===================================================  =================  =================  ===========
Run    Structure                                            SS (ps)            FF (ps)            Delay bufs
=====  ===================================================  =================  =================  ===========
T1-C   released tree, four levels to a root at the          375.2 to 417.5     267.4 to 298.8     1,073
       centroid                                             (42.2)             (31.4)
T2-C   T1 with four loads a level raised to six and a       stopped: the same  n/a                n/a
       BUFx12f at the SRAM pins                             four levels
T3-C   regions: level-1 buffers in 16 regions of up to 12   330.1 to 366.3     205.0 to 257.3     1,498
       within 120 um, fed by a comb of trunk buffers        (36.2)             (52.3)
       (spine north, three ribs east), BUFx12f at SRAMs
T4-C   regions on a shortest-path spine from the pin, LVT   337.2 to 367.9     205.9 to 260.1     1,631
       delay buffers in front of early regions              (30.7)             (54.2)
T5-C   T4 with SLVT delay buffers in front of regions       332.2 to 374.8     217.3 to 261.9     886
                                                            (42.7)             (44.6)
T5-G   T5 after the global-route stage, on its routes       346.2 to 426.1     222.6 to 306.8     n/a
                                                            (80.0)             (84.1)
=====  ===================================================  =================  =================  ===========

T5 was carried through the global-route stage, and on its routes it was
worse than the released tree. Its spine nets each fed two or three branches
of up to 65 um (15 to 28 fF) and took 34 to 51 ps a stage, against 28.5 ps
for a trunk net of one 64 um segment in T1::

     2   21.6   21.3   33.6 1058.3 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
     3   27.6   25.2   44.9 1103.2 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
     3   22.8   21.7   51.2 1154.5 ^ clock_trunk_3/Y (BUFx16f_ASAP7_75t_SL)

Placement estimates had put that tree 50 ps earlier than its routes, where
the released tree came within 7 ps, so from here each tree was judged on a
global route of its own database (the router alone, without the stage's
repair, which reads 18 ps later than the stage on T1).

=====  ===================================================  =================  =================
Run    Structure, judged on global routes                   SS (ps)            FF (ps)
=====  ===================================================  =================  =================
T1-R   released tree                                        371.7 to 428.5     266.4 to 307.5
                                                            (56.8)             (41.1)
T6-R   main line from the pin north and east to the         321.9 to 397.5     206.9 to 277.2
       farthest region, a rib of its own for every other    (75.6)             (70.2)
       region tapped beside a main-line buffer
T7-R   T6 with the taps of a main-line buffer on one hub    330.7 to 403.3     218.1 to 286.7
       buffer                                               (72.6)             (68.5)
T8-R   T7 with every path east in a logic band, and the     348.6 to 401.6     228.9 to 280.7
       regions balanced on a global route inside the        (52.9)             (51.9)
       tree stage
=====  ===================================================  =================  =================

T6 keeps every main-line net to one segment and reaches each region along a
shortest path. Its first two main-line buffers, at the pin and 65 um north of
it, each drove eight and six taps (30 fF), which T7 hung on a hub beside
each. The latest sinks of T6 and T7 were in lane 1's east end, whose rib ran
east over the middle row's macros, where its buffers were legalized off
their path. T8 turns each path east in the highest logic band below its
region (the bands lie midway between the macro rows, at y 57.3 and
125.7 um), and balances on the global route, which brought the routed skew
from 72.6 to 52.9 ps.

T8's latest register (``lanes[2].u_lane.r4_attributes[67]``) lies below two
LVT delay buffers that the leaf balancing had counted at 22 ps, their delay
at TT, and which took 64 ps there::

     8   23.7   27.5   27.8 1262.9 ^ clock_level1_core_clk_102/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6   11.5   42.9 1305.8 ^ clock_delay_644/Y (BUFx2_ASAP7_75t_L)
     1    1.9   16.6   21.2 1327.0 ^ clock_delay_645/Y (BUFx2_ASAP7_75t_L)

The derivative's build therefore counts a delay buffer at 33 ps, its delay
at SS, so that padding stops short of the target instead of passing it.

Skew is in parentheses. T2 raised the upper levels' fanout, but their split
is bound by the diameter, so the levels stayed at 128, 32, 8 and 2 and the
run was stopped after the tree.

T3 grouped the level-1 buffers into regions and fed each region's buffer
from trunk buffers on a path from the pin instead of from a root at the
centroid. The far corner then has two buffer levels below the trunk where it
had a root and four levels. The comb reached some regions with a detour of
up to 40 um and a short stage where a rib left the spine. T4 therefore built
the spine as a rectilinear shortest-path tree: the two open nodes whose
common lower-left corner lies farthest from the pin merge at that corner,
every edge runs north and then east, and a trunk buffer stands wherever a
path crosses a multiple of 65 um. A first build without a buffer at the pin
left the input buffer driving two 65 um branches and reached 380.1 ps; with
the first buffer at the pin it gave the row above. Smaller regions (80 um,
eight buffers) and level-1 groups of 70 um took the balancing target to
401.7 ps, because the spine then branched to 26 regions, and that build was
stopped.

T4's skew grew from 30.7 ps at SS to 54.2 ps at FF. The earliest sinks at
FF sat in the regions near the pin, which carry up to seven LVT delay
buffers in front of an SLVT tree, and LVT speeds up more from SS to FF. T5
puts SLVT ``BUFx4f`` in front of the regions, which brought the FF skew to
44.6 ps. Its latest sink at SS is a padded register of lane 0
(``r2_pass[6]``), 5 ps after the latest unpadded one, because the leaf
balancing counts an LVT delay buffer at its TT delay.

Balance on the extraction
-------------------------

The main line with ribs (T9) missed at 368.7 ps on its extraction, where
the padded regions ended up to 28 ps after the unpadded far ones. The
fourth attempt keeps that tree and balances its regions once more in the
ECO stage, on the extraction of the routed block, against the latest sink
of the unpadded regions (``runs/release_3_0.rst``, runs T11-E and T12)::

    core_clk    SS       9166     281.7     344.1      62.4  304.7 to 338.4    lanes[2].u_lane.lag_entry[81]/CLK
    core_clk    FF       9166     192.4     242.1      49.7  200.2 to 233.2    lanes[1].u_lane.lag_entry[72]/CLK

That meets 350 ps and 80 ps at both corners, so three lanes are taken.
