Sign-off runs F5 and F6, from clean checkouts
=============================================

Both runs are ``make signoff NUM_THREADS=8`` in a fresh clone with an empty
build folder, so every stage from synthesis to GDS ran from committed
files. F5 ran commit ``580554e`` and F6 commit ``8372148``. Neither passed.

=====================================  ===================  ====================
Figure (command's, extracted)          F5 (580554e)         F6 (8372148)
=====================================  ===================  ====================
Setup, worst                           +161.2 ps            +179.0 ps
Hold, worst                            -5.4 ps FF, 55 ends  -1.7 ps FF, 3 ends
Slew over the Liberty limit (SS)       8 pins, 0.332 ns     1 pin, 0.3219 ns
Register clock slew, TT                61.7 ps, 8 pins      63.9 ps, 12 pins
core_clk skew (command)                51.5 ps              39.1 ps
Port registers from the mean           20.1 ps              19.2 ps
Power, TT                              91.5 mW              91.5 mW
Hold buffers (tree stage)              4.75%                4.77%
=====================================  ===================  ====================

The clock report of F6 gives core_clk 261.3 to 310.3 ps at SS (skew 49.0 ps)
and 180.9 to 215.6 ps at FF (34.7 ps), with every SRAM pin inside that
range, and fabric_clk 46.6 ps of slew at most. Scan shift, four-state reset,
hold-buffer share, Vt mix and utilization passed in both runs.

Clock slew at the leaves
------------------------

F4's only slew miss was one clock gate copy that stood 32 um from its
farthest register. F5 placed each leaf driver at the middle of its group and
kept groups to 44 um, but legalization still moved drivers 8 to 12 um, and
the tree stage's own report read a reach of 32.4 um. F6 split every group
whose reach stayed over 26 um after legalization (18 groups in three rounds,
reach 25.6 um) and held the drivers in place while the delay buffers were
legalized. It still missed, at a group whose reach was short::

    FAIL  clocks  slew/func/TT: 63.894 ps (at most 60), lanes[0].u_lane.ingress_pass[26]/CLK;
                  12 of 6877 pins over

That leaf is one clock gate copy with 24 registers on 62 um of wire, all of
it on M2 (29 um) and M3 (33 um), whose resistance is 46 and 36 ohm/um. Its
gate output has 36.8 ps of slew at TT and the wire adds 27 ps. The global
router gives the clock layer range (M4 to M7) only to clock nets without
register pins, and the guides of the tree's nets in F6 lay on M1 to M3 for
27,190 of 30,596 segments. Leaves are now kept to 16 registers within 36 um
and split past 22 um of reach (``5c462a6``).

Hold after routing
------------------

F5 lost 15 to 23 ps of hold from global route to extraction at 55
endpoints, most of them scan shift hops at FF, and F6 three fabric input
paths by 1.7 ps (``ahb_hwdata[30]`` to ``command_write_data[30]/D``). A
wider hold margin at global route is no cure: at 20 ps the repair found
6,893 endpoints under the margin, nearly every scan hop, and was stopped.
The ECO stage is meant for these, but its own timing gave -1.5 ps in F5
where the command gave -5.4 ps (in F6, -1.8 against -1.7 ps). One cause
that we found is the tree's net names: each was made with its driver's name, and
reading the ECO stage's SPEF back took the inner nodes of 915 tree nets for
pins of the instance of that name::

    [WARNING STA-1652] r2.spef line 62834, pin clock_level1_core_clk_14:24 not found.
    Found 915 partially unannotated drivers.

The finish stage renamed those nets, so sign-off saw them whole. The tree
stage now renames them (``5c462a6``).

Electrical
----------

F5 left eight clock-gate enable pins of one lane's LAG capture gate at up to
0.332 ns at SS against 0.32 ns. The enable drives every copy of the gate,
and its route grew beyond the global-route estimate. The global-route repair
now keeps the 15% slew and capacitance margin of placement. F6 left one scan
input at 0.3219 ns.

Not checked
-----------

The own checks ran on both databases; views were not written from either.
