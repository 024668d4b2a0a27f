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
