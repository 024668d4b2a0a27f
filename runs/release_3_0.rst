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
