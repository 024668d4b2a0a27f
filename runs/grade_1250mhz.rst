Release 2.0: the 1.25 GHz grade, run H1
=======================================

Release 2.0 is release 1.1's RTL implemented again from synthesis with
``core_clk`` at 0.8 ns, in release 1.0's outline, pins, SRAMs and clock
entry (``doc/specification.rst``, Speed grade of 1.25 GHz). The flow is the
1.0 flow with ``SPEED_GRADE=1250mhz``, which sets ``CLOCK_PERIOD_PS`` to 800
for synthesis and for the constraints, builds in ``build/eif_1250mhz``, and
takes the RTL from a copy with release 1.1's patches applied. Run H1 is the
first and only full pass of the grade. Its stages ran at 8 threads, from
synthesis to detailed route at ``9594c5f`` and from the ECO stage on at
``74c61b4``, whose files for the earlier stages are the same (``make`` finds
them up to date there).

======================  ======  ==========================================================
Stage                   Time    Result
======================  ======  ==========================================================
synthesis               18 s    20,731 cells, the same netlist as release 1.1's at 1.0 ns
scan, floorplan, pins   34 s    1.0's floorplan, macro and pin placement
power grid              65 s
placement               160 s   +71.4 ps setup with ideal clocks, 18,479 um2 with macros
clock tree              181 s   149 tree cells, +40.1 ps, hold buffers 4.59% of cell area
global route            324 s   +43.3 ps at SS, +0.8 ps hold at FF, no overflow
detailed route          1442 s  0 violations after 4 passes
ECO stage               1824 s  +62.2 ps setup, hold -7.2 to +4.4 ps at FF, two routes
finish and GDS          124 s
======================  ======  ==========================================================

Placement at 0.8 ns
-------------------

Synthesis for 800 ps gives the same netlist as release 1.1's for 1,000 ps:
ABC maps the same way for both delay targets. The grade differs from 1.1 in
its layout only. Placed timing at SS with ideal clocks
(``make placed_timing``, by endpoint group, lane and bit stripped)::

     71.4  lanes[].u_lane.m1_failed
     89.0  lanes[].u_lane.u_hash.odd[].a1_high_sum[]
    105.0  lanes[].u_lane.m1_error[]
    106.2  lanes[].u_lane.u_hash.odd[].a1_low_sum[]
    114.5  lanes[].u_lane.s_error[]
    121.3  out_valid[]
    127.1  in_ready[]
    130.9  out_parity_error[]
    145.4  lanes[].u_lane.out_mtu_exceeded

The MTU compare with its tag sum, which release 1.1's database misses by
59.4 ps at 0.8 ns, keeps +145.4 ps here. Its 12 gates were placed between
their leaves and repaired at 0.8 ns with the rest of the lane, where the ECO
of 1.1 had left them in small LVT cells in the gaps of the 1.0 layout. So
the tag count stays in M2 and no RTL change was made. The worst group is the
port parity in M1 (``m1_failed``), a 256-bit XOR tree behind the port capture
register, then the hash residues' partial sums. No group missed, so the run
went on to the tree unchanged.

Tree and global route
---------------------

The tree stage built the 1.0 structure on the new placement: four trunk
buffers, a root, three levels and the leaf drivers, 149 tree cells in all,
with 2,797 hold buffers from the flow's repair (4.59% of cell area). Its
setup slack with propagated clocks was +40.1 ps, at ``m1_failed`` behind a
port capture register whose ``QN`` drives 11 fF with 145 ps of slew.
Global-route repair took that to +43.3 ps at SS, with +0.8 ps of hold at FF
under the flow's margins (10 ps of hold margin, 30% on the SRAM checks),
no overflow on any layer and 410,138 um of wire.

The same database timed with sign-off's constraints on global-route
parasitics gave these class minima at SS (ps)::

    hash residue              +62.3   lanes[1].u_lane.u_hash.odd[3].a1_high_sum[5]
    stage clock gate enable   +82.7   lanes[1].u_lane.stage_gate[11] copy 10 / ENA
    MTU compare              +121.1   lanes[1].u_lane.out_mtu_exceeded
    residue select R3        +121.3   lanes[1].u_lane.member[0]
    west input to a gate     +125.1   in_valid[1] -> stage_gate[0]
    east output              +127.7   out_parity_error[0]
    SRAM address             +171.2   lanes[1].u_lane.u_lag.bank[0] addr_in[5]
    VRF capture              +306.3   lanes[1].u_lane.u_vrf.entry[20]

With no overflow and every class inside its budget, detailed routing
started. It converged to 0 violations in four passes and 24 minutes.

ECO stage
---------

The grade's ECO stage is ``flow/11_eco.tcl`` with two settings that
releases 1.0 and 1.1 leave off (``ECO_HOLD_ON_EXTRACTION`` and
``ECO_JOIN_CUT_WIRES``, 1 for the grade). Hold is judged and repaired on
the extraction of the routed block, not on placement estimates, and kept
wires cut on a gcell line inside their own pins are joined before each
route instead of being routed again. On the extraction of the detailed
route it read::

    eco: before func_slow  setup    62.2 hold    17.1 ps
    eco: before func_fast  setup   250.2 hold    -7.2 ps
    eco: before shift_slow setup   564.2 hold    17.1 ps
    eco: before shift_fast setup   675.3 hold    -7.2 ps

The route had taken up to 10 ps of hold from the global-route figures, on
Q-to-SI hops and short data paths of lane 1 and one SRAM address pin
(``lanes[1].u_lane.u_vlan.bank[1]`` ``addr_in[7]``, -2.4 ps). The first
round's slew repair, on placement estimates, found 5 nets over their limit
that the extraction does not have and added 7 buffers, and 4 kept wires cut
inside their own pins were joined (``net4503``, ``net4420`` and two stage
registers' outputs). That round routed 23 nets in one attempt (838 s), with
no DRT-1231. The hold round then found 115 flop and SRAM inputs under the
5 ps margin on the new extraction, put 130 delay buffers in front of them
(one BUFx2 for every 8 ps lacking), and routed 447 nets in one attempt::

    scene        setup_before  setup_after  hold_before   hold_after removal_before removal_after
    func_slow            62.2         62.2         17.1         21.2
    func_fast           250.2        250.2         -7.2          4.4
    shift_slow          564.2        564.2         17.1         21.2        70.83        70.86
    shift_fast          675.3        675.3         -7.2          4.4        31.12        31.13

The worst hold after it, +4.4 ps at FF, is under the margin at an endpoint
that the last route moved, and it is the sign-off figure. The first round's
route was spent on slew misses of the estimates alone. It is left as it is,
since it cost 14 minutes and no slack.

Sign-off
--------

``signoff run signoff/eif_1250mhz.toml`` on H1's database passed every check
but ``record``, which had no row for the new configuration yet, and the run
with ``--record`` on the same database wrote the rows in
``runs/signoff.csv``::

    SIGNOFF PASS eif_1250mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

======================================  =========================  ======================
Figure                                  Release 1.1, run E2        Release 2.0, run H1
======================================  =========================  ======================
period                                  1.0 ns                     0.8 ns
worst setup, SS, extracted              +140.6 ps                  +62.2 ps
worst hold, FF, extracted               +5.1 ps                    +4.4 ps
core_clk at SS, earliest to latest      268.4 to 323.7 ps          258.0 to 316.4 ps
core_clk skew at SS and FF              55.3 and 38.7 ps           58.4 and 39.1 ps
register clock slew at TT               38.4 ps                    38.1 ps
cells after routing                     27,222                     26,928
hold buffers, share of cell area        4.75%                      5.04%
SLVT share of cells                     3.25%                      3.21%
utilization                             55.29%                     55.19%
power, TT, workload (estimate)          92.4 mW                    114.3 mW
======================================  =========================  ======================

The clock figures are ``scripts/clock_report.tcl``'s, committed as
``runs/clock_report_2_0.txt``, and the worst paths of each mode and corner
are in ``runs/worst_paths_2_0.txt``. The layout is
``runs/final_1250mhz_h1.png``.

Not run or not checked
----------------------

The SRAM paths rest on typical-only views with the specification's 10%
derate, so their slack is an estimate, as sign-off notes. The ECO stage's
first round repairs slew on placement estimates, as described above. The
bench is the locked one and was not changed.
