Power and static drop
=====================

The figures below come from a scratch copy of the routed database of run F1
(commit ``bb0b1d2``) in which the output flops were renamed. They do not come
from a flow run. In F1 synthesis had named the 512 output flops exactly like
the ``out_desc[n]`` ports, so the SPEF's ``out_desc[n]:k`` nodes read as
instance pins and power stopped. An odb script appended ``_reg`` to every
instance named like a port and wrote the copy to ``build/pwr-dev``, together
with its DEF and netlist, the synthesis netlist renamed alike and the GDS as
it was. Nothing else in the layout changed. The command was::

    signoff run signoff/eif.toml --only power,ir -D results=build/pwr-dev --out build/pwr-dev/signoff -j 4

and its lines for the two checks::

    FAIL  power        4 of 5 items passed, 247 s
            fail pending/*: nothing fails under the pending row eif:power: remove the row
            note: activity comes from a run without cell delays, so glitch power is left out
    FAIL  ir           2 of 3 items passed, 414 s
            fail pending/*: nothing fails under the pending row eif:ir: remove the row
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
    figures: power_mw=95.127

Every measured item passed on the copy. The only failures are the rows
``eif:power`` and ``eif:ir`` of ``tb/pending``, which still hold for the
flow's own database until a database without the naming clash is judged.

Workload and power
------------------

The workload run annotated 100% of the 90,589 pins, with ``core_clk`` at 1 ns
and ``fabric_clk`` at 2.5 ns, as the functional mode signs them off. It lasts
22.1 us and takes 2.10 uJ at TT. We also ran the copy at SS and FF to see how
far the corner moves the figures.

==========================  ======  ======  ======
Power (mW)                  SS      TT      FF
==========================  ======  ======  ======
Total                       90.68   95.13   103.39
SRAMs (16)                  69.49   69.49   69.50
Clock network               7.50    9.21    12.61
Sequential                  8.79    10.57   13.67
Combinational               4.90    5.85    7.61
Internal                    56.94   59.79   65.61
Switching                   7.29    9.23    11.69
Leakage                     2.45    2.10    2.08
==========================  ======  ======  ======

The SRAMs take almost three quarters of the power. Each gets 2.8 to 3.0 mW from
the kit's Liberty (1.345 pJ on each clock edge at 1 GHz, plus leakage), and the
limits file's 1.2 mW per 256x64 and 2.4 mW per 256x128 or 64x256 macro come
on top, 24.0 mW in all. Those 24.0 mW are not in the internal, switching and
leakage split, which is why that split adds up to 71.1 mW.

Settings
--------

The ``[power]`` table of ``signoff/eif.toml`` now names the functional mode
and the TT corner. Both are the command's defaults, but we want the figure's
corner fixed in the configuration. The workload is a functional run at the
signed-off clock periods, so the shift mode cannot serve, because the
workload's 1 ns clock does not match its 10 ns period. The SRAMs have typical views and a
single power figure each, so TT is the one corner at which every input agrees.
SS and FF moved the drop by less than 0.1 points (tables below).

No ``sources`` are given. The block's supply pins are the eleven M9 straps of
each net, drawn full height at a 21.6 um pitch, and the chip's grid holds them
from above. By default the command feeds each net over those pin shapes, so
the figure is the drop from the pins down to the cells. That is the block's
own share that the Integration notes (section Power) ask for, and the chip's
share from its bumps down to the M9 straps must be added at the chip level.
Point sources would mean guessing the chip's bump map here.

Drop map
--------

================  ===================  ===================
Corner            VDD                  VSS
================  ===================  ===================
TT                1.51% (10.6 mV)      1.11% (7.77 mV)
SS                1.56% (9.81 mV)      1.20% (7.54 mV)
FF                1.58% (12.2 mV)      1.16% (8.97 mV)
================  ===================  ===================

The drop map (``ir/VDD.voltage.csv``) is low in the open core between the two
SRAM rows (under 1 mV to 3 mV) and highest in the 10 um channels between
facing SRAMs. The worst cell is the clock buffer
``clkbuf_1_1__f_lanes[0].u_lane.stage_gate[10].u_gate.gated_clk`` at
(183.4, 17.0) um. It sits at the east end of a row in the channel between
lane 0's LAG SRAM (x 159.5 to 176.2 um) and port SRAM (x 186.2 to 219.4 um).
Along that row the drop is 5.9 mV at the M5 strap at x = 180.8 um and climbs
to 10.6 mV over the last 2.7 um of M1 and M2 rail at TT. The next strap lies
over the port SRAM, beyond the 2 um halo, and cannot reach the row. The same
pattern gives 9.4 mV at the east end of the channel between lane 0's VRF bank
3 and VLAN bank 0 (113.2, 40.8 um), and 9.3 mV at ``clock_sram_0`` in the top
row between lane 1's VRF banks 2 and 3 (80.8, 148.8 um). So about half of the
worst drop is rail, and the other half is the grid over the SRAM rows.

The block passes its 3% with half of it to spare. The Integration notes,
however, count the block's drop inside the chip's 3% per rail, so at 1.58%
the chip's own grid would have only 1.42% left.

Grid change
-----------

We halved the M5 pitch in ``flow/5_pdn.tcl`` from 5.4 to 2.7 um, with the
width, spacing and offset unchanged. Every row between two SRAMs then has a
strap within 2.7 um of each end. To test it cheaply, we rebuilt only the
supply nets of a copy of the scratch database with the grid commands of the
flow script. The signal wiring stayed as routed, so the copy is fit for the
drop analysis only. The unchanged script reproduced the VDD figure exactly at
FF (1.5814%) and VSS within 0.01 points. We also tried twice as many M7
straps (10.8 to 5.4 um) as the other candidate.

=========================  ======  ==============  ==============
Grid                       Corner  VDD             VSS
=========================  ======  ==============  ==============
M5 at 5.4 um (F1)          TT      1.51%           1.11%
M5 at 5.4 um (F1)          SS      1.56%           1.20%
M5 at 5.4 um (F1)          FF      1.58%           1.16%
M5 at 2.7 um               TT      0.94% (6.6 mV)  0.87% (6.1 mV)
M5 at 2.7 um               SS      1.02% (6.4 mV)  0.90% (5.7 mV)
M5 at 2.7 um               FF      0.97% (7.4 mV)  0.91% (7.0 mV)
M7 at 5.4 um, M5 at 5.4    FF      1.40%           1.00%
=========================  ======  ==============  ==============

With the M5 change the row at (183.4, 17.0) um drops to 5.1 mV at FF, and the
worst cell moves to ``clock_sram_1`` at the west end of the top row in the
channel between lane 1's VRF banks 2 and 3 (76.3, 148.8 um). There pdngen
leaves out the stacked via of a strap that covers only half of the rail's end
(PDN-0195, 199 such vias at x = 75.6 and 178.2 um). The top 5 um of the core
also has no VDD strap on M6 (the last lies at y = 143.3 um) and no M7 above
y = 143.6 um. Both would be
the next places to look if more margin is wanted.

The denser M5 costs routing resources. Global routing of the tree-stage
database (``7_cts.odb``) with each grid, using the flow's layer adjustments,
gave:

=====  ======================  ======================  ==============
Layer  Resources, 5.4 um       Resources, 2.7 um       Usage
=====  ======================  ======================  ==============
M3     622,236                 598,598 (-3.8%)         21.2% to 21.7%
M4     580,526                 572,450 (-1.4%)         18.9% to 19.0%
M5     713,726                 664,888 (-6.8%)         11.6% to 12.6%
=====  ======================  ======================  ==============

Neither grid overflowed, and total use rose from 15.4% to 15.8%.

Not checked
-----------

* Detailed routing, DRC, LVS and timing with the new grid. The extra via
  stacks add M3 and M4 blockage in the SRAM channels, where detailed routing
  was slowest in D1, so the next flow run must confirm them.
* Glitch power. The activity comes from a simulation without cell delays.
* SRAM power beyond the kit's Liberty and the limits file's figures.
* The chip's share of the drop, from its bumps to the block's M9 pins.
* The scratch copy keeps F1's filler supply pins on no net. The rebuilt grids
  tied them. Fillers draw no current, and the unchanged grid gave the same VDD
  figure with and without them.
