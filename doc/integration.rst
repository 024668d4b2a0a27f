Integration notes
=================

The block is delivered as one flat hard macro, ``eif``, for each of the
chip's four egress pipes. This note lists what the pipe integrator needs
beyond ``doc/interface.rst``.

Views
-----

``make views`` writes the hand-off views of release 1.3 into
``build/views/``, all from its routed database ``build/eif/6_final.odb``,
and ``make views_only`` writes the views of a given ``RESULTS_DIR`` again
without running the flow first.

============  ====================================  ===================================================
View          Files                                 Contents
============  ====================================  ===================================================
GDS           eif.gds                               the routed block with the cells' layouts
LEF           eif.lef                               abstract: outline, signal pins on M4 and M5, VDD
                                                    and VSS on M8 and M9, blockages on M1 to M7
Liberty       eif_ss.lib, eif_ff.lib                timing model in functional mode at SS and FF
Netlist       eif.v                                 final netlist without fill, taps and decaps
SPEF          eif_ss.spef, eif_ff.spef              OpenRCX extraction for SS and FF
SDC           eif_func_ss.sdc, eif_func_ff.sdc,     stand-alone constraints, one file per mode and
              eif_shift_ss.sdc, eif_shift_ff.sdc    corner
Pin order     pin_order.csv                         edge, order, layer, centre and width of every
                                                    signal pin
Clock report  clock_report.txt                      clock arrival and slew at every flop and SRAM
                                                    clock pin
============  ====================================  ===================================================

The kit has one RC set, so both SPEF files hold the same extraction. Each is
meant to be read with the Liberty of its own corner.

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model takes the slow
clock-to-output and hides hold at the pipe level. The models come from the
functional constraints without driving cells on the inputs, since
``write_timing_model`` would count a driver's delay into the arcs and the
pipe counts its own. They carry no derate, so the pipe's own derates apply
to them.

The project's constraints hang the port budgets on the clock pin of a
register near the mean clock arrival, through ``at_mean_arrival`` of the
sign-off tools, which the pipe's tools do not have. The shipped SDC carries
plain numbers instead. The propagated arrival at that register at the file's
corner is added to every input delay and taken off every output delay, the
early arrival for ``-min`` and the late one for ``-max``, and the file sets
propagated clocks. Clocks, uncertainties, derates, case analysis and
exceptions are those of ``constraints/``, comments included. The arrival is
about a third shorter at FF than at SS, so no single file serves both
corners. The files name their register and the arrivals in a comment, and
they hold for this route only.

``views/pin_order.csv`` is the committed pin order, a copy of the file that
the pin stage writes. ``make views_pin_order`` copies a new build's file over
it, so that a change of the pins shows as a change of this file.

Release 1.3
~~~~~~~~~~~

Release 1.3 replaces release 1.2. Its registers, commands and responses are
those of 1.2. The core now starts a table write or a read-back only once the
previous access of that channel has ended, which changes nothing that a
driver sees in functional mode. The slave refuses a WCOMMAND or RCOMMAND
write with the ERROR response while STATUS bit 4 shows the core in reset
(``doc/interface.rst``), so a driver that writes a command right after a
core reset must wait for that bit to read 0, or write the command again
after an ERROR.

The block is implemented again from synthesis, so the pipe must take every
view again. The outline, every pin's edge, order, layer, place and width
(``views/pin_order.csv``), the supply pins on M8 and M9 and the clock pin's
place are those of 1.0. In run M1 ``core_clk`` arrives at 262.8 to 316.3 ps
at SS and 179.9 to 219.2 ps at FF (``runs/clock_report_1_3.txt``), against
256.4 to 314.3 ps and 175.4 to 216.5 ps in release 1.2, so the pipe's clock
spine need not change. The register nearest the mean arrival, which the
shipped SDC files name, sees 285.0 ps at SS and 196.3 ps at FF (late). The
views were written from M1's database and read back, the pin order equal to
the committed one and the shipped SDC within 0.001 ps of the project's
constraints in both modes at SS and FF. Run M1 draws 92.4 mW at TT on the
workload (an estimate, since the SRAM views are typical only), and the
block's own static drop is 0.90% on VDD (6.3 mV) and 0.78% on VSS.

Release 2.2, the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 is the block for the chip's 1.25 GHz grade: release 1.3's
function with ``core_clk`` at 0.8 ns, implemented from synthesis.
``make views_1250mhz`` writes its views into ``build/views_1250mhz/`` from
``build/eif_1250mhz/6_final.odb``, with the same files and checks as above.

What stays the same: the outline (die 239.274 x 150.930 um), every pin's
edge, order, layer, place and width (``views/pin_order.csv``), the supply
pins on M8 and M9, the routing layers, the clock pin at the southwest corner
and the reset lengths. The LEF is 1.3's but for its comment line. Sign-off
holds the grade's ports, pins, pin order and
outline to release 1.3's routed database, so the grade takes 1.3's place in
the pipe without a change of the pipe's floorplan or pin assignment. The
core clock's insertion delay is close to 1.3's, so the clock spine need not
change: in run M2 it is 260.4 to 312.5 ps at SS and 176.9 to 216.0 ps at FF,
with 52.1 and 39.1 ps of skew (``runs/clock_report_2_2.txt``), against
262.8 to 316.3 ps and 179.9 to 219.2 ps in release 1.3.

What the pipe must take again: the netlist, the GDS, both SPEF files, both
Liberty models and the four SDC files. The models and the SDC are timed at
0.8 ns, and the SDC carries the grade's port budgets as numbers: 320 ps on
the west edge, 400 ps on the east edge and 200 ps on the south edge's
functional ports, counted from the mean clock arrival at the registers, and
a crossing bound of 0.8 ns. The AHB-Lite, interrupt and scan shift budgets
are unchanged. The pipe's own budgets for the next-hop stage and the rewrite
block must keep the same shares of its period.

Power rises with the clock. Run M2 draws 114.4 mW at TT on the workload (an
estimate, since the SRAM views are typical only), against 92.4 mW for
release 1.3, with the specification's SRAM powers at full read rate of
1.5 mW per 256x64 macro and 3.0 mW per 256x128 or 64x256 macro. The
block's own static drop is 1.22% on VDD (8.5 mV) and 0.97% on VSS, and the
chip's grid must leave room for it within the 3% per rail.

Release 3.2, the three-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 is release 1.3's function with three lanes and 24 SRAMs, in an
outline, floorplan, pin order and clock tree of its own. ``make
views_lanes3`` writes its views into ``build/views_lanes3/`` from
``build/eif_lanes3/6_final.odb``, with the same files and checks as above,
and its committed pin order is ``views/pin_order_lanes3.csv``.

The die is 290.358 x 183.060 um (53,153 um2) against 239.274 x 150.930 um
for the two-lane releases, so the pipe's floorplan must make room for it. The
edges keep their roles and the pins keep their layers (M4 on the west and
east edges, M5 on the north and south edges). Each lane's link lies on its
own third of the west and east edges, lane 0 to the south:

========  ========================================================  ========================
Edge      Ports, in order from south to north                       Pin centres, die y (um)
========  ========================================================  ========================
west      ``core_clk``, ``core_rst_n``                              2.7 to 3.2
west      lane 0: ``in_valid[0]``, ``in_ready[0]``,                 10.4 to 64.8
          ``in_desc[0]`` to ``in_desc[95]``
west      lane 1: the same for bit 1 and ``in_desc[96]``            67.4 to 121.7
          to ``in_desc[191]``
west      lane 2: the same for bit 2 and ``in_desc[192]``           124.3 to 178.6
          to ``in_desc[287]``
east      lane 0: ``out_valid[0]``, ``out_mtu_exceeded[0]``,        3.3 to 60.6
          ``out_parity_error[0]``, ``out_desc[0]`` to
          ``out_desc[255]``
east      lane 1: the same for bit 1 and ``out_desc[256]``          62.8 to 120.2
          to ``out_desc[511]``
east      lane 2: the same for bit 2 and ``out_desc[512]``          122.4 to 179.8
          to ``out_desc[767]``
========  ========================================================  ========================

On the north edge the 89 AHB pins, ``fabric_clk``, ``fabric_rst_n`` and
``irq`` lie between x 108.5 and 128.5 um, over the gap in the lane 2 macro
row. On the south edge the 26 scan and test pins lie between x 109.8 and
286.8 um. The register map is release 1.3's, and a read command for copy 3
gets the ERROR response. The reset lengths, the port budgets, the AHB-Lite
behaviour and the scan ports are those of release 1.3.

``core_clk`` still enters at the southwest corner, and its pin drives the
first buffer of the tree's main line (a ``BUFx16f``, 2.3 to 2.8 fF from SS to
FF, and its wire). In run M3 the insertion delay is 270.6 to 334.2 ps at SS
and 185.7 to 238.8 ps at FF, with 63.6 and 53.1 ps of skew
(``runs/clock_report_3_2.txt``), so the pipe's clock spine must allow for up
to 335 ps at SS, against 317 ps for release 1.3. The mean arrival at the
core port registers, from which the port budgets count, is 293.0 ps at SS
and 199.3 ps at FF, and those registers lie within 32.3 ps of it.
``fabric_clk`` arrives at 159.6 to 200.3 ps at SS, its port registers
within 18.8 ps of their mean of 167.5 ps.

Run M3 draws 141.0 mW at TT on the workload (an estimate, since the SRAM
views are typical only, with the specification's powers at full read rate
of 1.2 mW per 256x64 macro and 2.4 mW per 256x128 or 64x256 macro), against
92.4 mW for release 1.3. Its own static drop is 0.79% on VDD (5.6 mV) and
0.68% on VSS, so the chip's grid keeps about 2.2% of the 3% per rail for
itself, as for release 1.3.

What differs from release 1.3 for the pipe: the outline and pin order above,
the third lane's ports, a read-back copy 2, the clock arrival, the power and
every view. The scan chains hold 831 core flops each in chains 0 to 9, 828
in chain 10 and 584 fabric flops in chain 11, and every link still inverts,
so chains 0 to 9 invert end to end and chains 10 and 11 do not.

Checks
~~~~~~

``make views`` reads every view back in a fresh session of its consumer and
fails when a view cannot be read or does not match. A file that is missing
from the list above, or one that is not on it, fails the target too.

============  ==================================  ======================================================
View          Read back by                        Compared with
============  ==================================  ======================================================
GDS           KLayout                             one top cell ``eif`` with the outline of the die
LEF           OpenROAD ``read_lef``               die size, every signal pin against the pin order,
                                                  supply pins on M8 and M9 only, blockages on M1 to M7
Liberty       OpenSTA ``read_liberty``            pins against the pin order, both clocks, VDD and VSS
                                                  as supply pins, clock-to-output at FF at most 0.9 of
                                                  that at SS at every output
Netlist       OpenROAD ``read_verilog`` and       instance and port count of the routed block, and a
              ``link_design`` with the kit        Liberty cell for every instance
SPEF          OpenROAD ``read_spef`` onto the     parasitics on every driver that has a load
              netlist
SDC           OpenROAD, routed block and SPEF     worst setup and hold slack, and the slack at every
                                                  port, within 1 ps of the project's constraints, for
                                                  each mode and corner
Pin order     OpenROAD, routed block              edge, order, layer, centre and width of every port
============  ==================================  ======================================================

The results and the slack comparison are summed up in
``build/eif/reports/views.txt``, and each session's log is in
``build/eif/logs/views_*.log``.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.tcl`` writes ``clock_report.txt``. Its summary comes
first: for ``core_clk`` and ``fabric_clk`` at SS, TT and FF, the number of
sinks, the earliest and latest arrival, the skew and the range of the SRAM
clock pins, then the worst register clock slew at TT, the worst at SS and FF
for the record, and the verdict against the targets. The verdict fails when ``core_clk`` exceeds 350 ps of insertion
delay or 80 ps of skew at SS or FF, or when a register's clock slew exceeds
60 ps at TT. A table of every flop and SRAM clock pin with its arrival and its slew at
the three corners follows. Arrivals are the latest rising edge from
the clock port with the late derate and extracted parasitics. The figures of
a release come from its run, recorded in ``runs/``.

Pins
----

============================================  =======  ===========================================
Ports                                         Edge     Layer and placement
============================================  =======  ===========================================
``core_clk``, ``core_rst_n``                  west     M4, at the southwest corner
``in_valid``, ``in_ready``, ``in_desc``       west     M4, lane 0 south of lane 1
``out_valid``, ``out_desc``                   east     M4
``ahb_*``, ``fabric_clk``, ``fabric_rst_n``,  north    M5, near the middle of the edge
``irq``
``scan_en``, ``test_mode``, ``scan_in``,      south    M5
``scan_out``
VDD, VSS                                      top      M8 and M9 straps over the whole block
============================================  =======  ===========================================

``views/pin_order.csv`` gives every pin's position and width.

Clocks and resets
-----------------

``core_clk`` must be connected at its pin at the southwest corner from the
pipe's clock spine tap. The block's own tree balances every flop and SRAM
clock pin behind that pin. In run M1 (release 1.3) the insertion delay is
262.8 to 316.3 ps at SS and 179.9 to 219.2 ps at FF, with 53.5 ps and
39.3 ps of skew (``runs/clock_report_1_3.txt``), and the spine must allow
for it. The pin's load is the first trunk buffer (a BUFx16f, 2.3 to 2.8 fF
from SS to FF) and its wire, 2.5 to 3.5 fF in all as extracted in run F8 of
release 1.0, whose tree structure M1 keeps. The constraints drive every
input, the clock ports too, from a BUFx4_ASAP7_75t_L, and the figures above
count from the port through that driver, which added 4 to 6 ps at SS. A
faster spine edge than that driver's (16 to 18 ps of slew at SS) only makes
the block earlier. The port budgets count from the mean arrival at the
registers, which the shipped SDC files give for each corner. Shift mode uses
the same pin and tree at 100 MHz, with every clock gate open. ``fabric_clk``
enters on the north edge beside the AHB pins (134.0 to 166.3 ps at SS). The
two clocks are asynchronous, and every crossing between them is inside the
block.

``core_rst_n`` may be asserted asynchronously and must stay low for at least
16 ``core_clk`` cycles. ``fabric_rst_n`` must be released in step with
``fabric_clk``, as for any AHB slave, and stay low for at least 4
``fabric_clk`` cycles.

Port budgets
------------

The port budgets are the specification's and assume the neighbours described
there: the next-hop block abuts the west edge (400 ps), the rewrite block
sits across a channel on the east edge (500 ps), and the AHB fabric uses
1.25 ns of the 2.5 ns fabric period on each side (1.0 ns for ``irq``). The
delays count from the mean clock arrival at the block's registers, so the
pipe's budgets must add the block's insertion delay. The shipped SDC files
carry that arrival as numbers for each corner.

Power
-----

The block's supply pins are the M8 and M9 straps of its grid, 1.6 um wide at
a pitch of 21.6 um, which the chip's grid lands on. Signals of the block use
M1 to M7 only, and the abstract blocks those layers over the whole block, so
the chip may use M8 and M9 between the straps. In run M1 the block draws
92.4 mW at TT in the functional workload (an estimate from the typical-only
SRAM views and the specification's macro powers), and its own static drop,
fed from the M9 pins, is 0.90% on VDD (6.3 mV) and 0.78% on VSS. The chip's grid therefore has about 2.2% of the
3% per rail left down to the M9 pins.

Test
----

Scan uses 12 chains at up to 100 MHz: chains 0 to 9 hold 572 ``core_clk``
flops each and chain 10 holds 566, and chain 11 holds the 583 ``fabric_clk``
flops. ``scan_in[n]`` and ``scan_out[n]`` sit in pairs on the south edge.
Every link inverts (the scan flop has only an inverting output), so chain
11 inverts end to end and the others do not. The first flop of each
two-flop synchronizer and both flops of the core reset synchronizer stay out
of the chains, and the second flops are on them.

``scan_en`` selects shift and opens every clock gate. ``test_mode`` bypasses
the core reset synchronizer, so ``core_rst_n`` is then a tester-driven
input, and holds every SRAM idle: while either is 1, no table is read or
written, so the tables keep their contents through a test. To leave test
mode, the tester lowers ``scan_en``, applies both resets for their minimum
lengths, and then lowers ``test_mode``. Both must be 0 in functional mode.

Open items
----------

Release 1.3 is signed off in run N1 on the database of run M1, whose views
these are. Hold at FF keeps 4.6 ps inside the block, just under the ECO
stage's margin of 5 ps. Flat timing at the pipe can
take a few ps of that, so the pipe should time the block flat with its SPEF
before its own sign-off. The README keeps the current state.
