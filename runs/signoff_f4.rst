Fourth whole sign-off run
=========================

Run F4 is ``signoff run signoff/eif.toml -D results=build/r3f -j 8`` on run
R3's last route (commit ``7bdba93``): the flow's constraints time the SRAMs'
setup and hold 30% up, and the tree stage repairs reset removal. The ECO
stage found hold misses on extracted parasitics (-5.1 ps at FF in its own
timing), but its incremental route does not converge (below), so the routed
database went to the finish stage unchanged, as the flow now does by default
(``ECO_REPAIR = 0``).

The removal misses of F2 and the SRAM address misses of F2 and F3 are gone.
Two classes remain::

    OPEN  slack   fail hold/func/FF: -0.007139 ns, scan_in[0] to
                  lanes[0].u_lane.ingress_hash[13]/SI; 1 of 15410 endpoints miss
                  (the same endpoint: -5.3 ps at SS, -5.0 ps at TT, and in shift)
    FAIL  clocks  fail slew/func/TT: 64.163 ps (at most 60), command_write_data[35]/CLK;
                  3 of 6877 pins over

The hold miss is an input path from the south pins to the first flop of
chain 0, which global route left with 10 ps of margin. The slew is at three
fabric_clk registers, which had 40.8 ps in F3; the leaf that drives them has
not been analysed.

ECO attempts
------------

``flow/11_eco.tcl`` on F3's database repaired hold in both modes at SS and
FF together (four scenes) and added 17 hold buffers and 6 slew buffers. Its
incremental detailed route stopped first with DRT-1231 (a scan enable pin
without an access point, beside a new cell), and after that net's wire was
removed it stayed at 37 to 48 violations for over 40 passes, mostly M2 and M3
shorts between new nets and untouched wires. Keeping the guides of every net,
or only of the nets to route, gave the same. On this route it changed 38
cells, stopped with DRT-1231 again, and was stopped after its first pass
(169 violations). The stage's own timing also differs from the command's by up to
10 ps on this endpoint (+5.2 ps at SS against -5.3 ps). Both stay open.

Two things in the F3 tries did not belong to the route itself. The attempt
after DRT-1231 ran in the session that the error had stopped, and its first
pass began with the 41 violations of the stopped one. With every net's
guides kept, the shorts came in pairs of nets on one M3 track every 3.99 um,
the width of a router worker (seven gcells), which fits track assignment
laying wires for nets that kept theirs. The committed stage routes in a
session of its own and clears the guides of kept nets. On this route it went
to 169, 19, 5 and 2 violations in its first four passes and ended the 64th
with 4 after 25 minutes. The 2 that stayed from the 3rd pass to the 16th
were M2 shorts on new buffers: the scan enable net4527 had an M2 stub and a
VIA23 over hold8877/Y, and the clock net of lanes[1] stage_gate[11] an M2
wire over hold8894. From the 17th pass on, the router ripped up whole tiles
around them, and the violations moved to untouched nets 4 to 10 um away.

With ``7f42a2b`` the stage also reroutes, from their old guides, the kept
nets whose M1 or M2 wires or vias cross a new cell (60 nets, 5 of them gated
clock leaves, beside the 73 changed ones). Its first attempt stopped with
DRT-1231 on u_ahb_slave.rdata[18]/SE, 9 um from any new cell, where a kept
M2 wire of net4515 ends on a worker's edge over the pin's M2 bar. The second
routed clean in four passes (463, 21, 4, 0) and 15 minutes, without the
full-route fallback. The stage took 29 minutes at 6 threads and added 29 hold
buffers (2.11 um2, 0.05% of standard-cell area) and 9 slew buffers. Its own
slack in ps, before and after::

    scene        setup before  after   hold before  after
    func  SS          155.7    155.9        5.2     10.8
    func  FF          299.6    299.5       -5.1      3.2
    shift SS          666.3    666.3        5.2     10.8
    shift FF          829.1    829.1       -5.1      3.2

A second run of the same stage gave the same route (354,707 um of wire,
270,017 vias) and the same slack in 27.5 minutes. The worst hold at FF is
then lanes[1].u_lane.r4_attributes[140] at 3.25 ps, the ECO's margin, and
ingress_hash[13] has 10.8 ps at SS. Sign-off has not been run on this
database, and its slack on that endpoint was 10.5 ps under the stage's in F4.

The own checks on the same database pass but the clock report, which fails
on the same fabric slew: core_clk 260.5 to 305.7 ps at SS (skew 45.1 ps) and
179.2 to 210.9 ps at FF (31.7 ps), hold buffers 5.28% of standard-cell area,
SLVT 2.42% of cells, scan shift through 12 chains, four-state reset on RTL
and netlist.

Views
-----

``make views_only RESULTS_DIR=build/r3f`` on the same database wrote every
view and read each back in 11 minutes. It failed only on the clock report.
The shipped SDC against the project's constraints, worst slack in ps::

    mode           setup   shipped      hold   shipped    port  at
    func   FF    315.840   315.840    -7.139    -7.139   0.001  in_desc[54]
    func   SS    174.362   174.362    -5.323    -5.322   0.000  ahb_hsize[1]
    shift  FF    829.915   829.915     5.531     5.531   0.001  ahb_hrdata[25]
    shift  SS    669.715   669.715    27.237    27.237   0.001  ahb_hrdata[1]

The SPEF now has parasitics on every driver with loads (no net named like an
instance), and the FF model's clock-to-output is at most 0.66 of the SS
model's.
