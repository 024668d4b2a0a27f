# Babahoyo-EIF egress interface table

The egress interface table of a multiservice edge router ASIC turns each
next-hop result into a 256-bit merged egress descriptor. Each of its two lanes
accepts one 96-bit descriptor per cycle, walks the chain VRF interface, VLAN
sub-interface, LAG and port in its own copy of the four tables, merges their
attributes, flags MTU and parity errors, and delivers the result 11 cycles
later. Software writes and reads the tables through a 32-bit AHB-Lite slave on
a 400 MHz fabric clock. The block is one flat ASAP7 block at 1.0 GHz with 16
SRAM macros, its core clock entering at the southwest corner.

![Layout, two lanes](runs/final_lanes2_f8.png)

The picture is the routed design of run F8, commit `2c44f08` (blue: SRAM
macros, green: cell density, orange: clock gates and clock buffers, red:
pins).

## Releases

| Release | Commit | What changed | Verdict |
|---|---|---|---|
| 1.0 | `c64d94b` | the block as specified | SIGNOFF PASS, run F9 from a fresh clone with an empty build folder (29 checks pass, `runs/release_1_0.rst`) |
| 1.1 | not yet released | `out_mtu_exceeded` counts the VLAN tags that the rewrite block pushes, as an ECO on 1.0's routed database (`eco/mtu_tags/`) | not signed off yet |

## Status

Release 1.0 is **signed off**: run F8, the routed database of commit
`2c44f08`, gave SIGNOFF PASS with the release bars (`signoff run
--release`, 29 checks pass, last at `c64d94b`), its figures are recorded in
`runs/signoff.csv`, and every project check passes. `signoff/pending` is
empty. Run F9, a whole `make signoff` at 8 threads from a fresh clone with
an empty build folder, rebuilt the same databases bit for bit and gave
SIGNOFF PASS, in 1 hour 55 minutes (`runs/release_1_0.rst`, with the worst
paths of each mode and corner in `runs/worst_paths_1_0.txt`).

The figures below are F8's. RTL freeze was declared at `ad18cee`; the one
RTL change since, which holds the SRAMs idle in test mode, names its reason
in its commit (`08a9365`). The outline is fixed: core 234.954 x 146.610 um,
die 239.274 x 150.930 um.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Throughput per lane | 100% less one cycle per table write | 100% | F8 |
| Latency | at most 13 cycles | 11 cycles | F8 |
| Setup, both modes, SS, TT and FF, extracted | met | met, worst +188.8 ps | F8 |
| Hold and removal, both modes, extracted | met | met, worst +5.1 ps at FF | F8 |
| Core clock insertion delay | at most 350 ps, SS and FF | 268.3 to 323.0 ps at SS, 185.8 to 224.1 ps at FF | F8 |
| Core clock skew, SRAM pins counted | at most 80 ps | 54.6 ps at SS, 38.3 ps at FF | F8 |
| Clock slew at registers, TT | at most 60 ps | core_clk 38.4 ps, fabric_clk 36.2 ps | F8 |
| Port registers from the mean arrival | at most 50 ps | 17.7 ps | F8 |
| Slew, capacitance, fanout | Liberty limits | no violation | F8 |
| Hold buffers | under 10% of standard-cell area | 4.76% | F8 |
| SLVT cells | at most 32% | 3.26% | F8 |
| Power, TT, workload | reported | 92.3 mW, 69.6 mW in the SRAMs (estimate, typical-only SRAM views) | F8 |
| Static IR drop | at most 3% per rail | 0.81% VDD (5.7 mV), 0.75% VSS | F8 |
| Routing | no violation, no open or short | 0 router violations, routing check passes | F8 |
| LVS | clean | passes | F8 |
| DRC | no class beyond a stock block's | passes | F8 |
| Scan shift, every chain | passes | 12 chains, 6,868 flops, pass | F8 |
| Four-state reset, RTL and final netlist | no control output X | pass | F8 |
| Outline | fixed at RTL freeze | die 36,114 um2, 55.3% utilization | F8 |
| Cells | at most 42,000 | 20,752 synthesized, 27,152 placed | F8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | F8 |
| Coverage | 90% of lines and branches | 100% of lines and branches | F8 |

Clock figures are the clock report's (`scripts/clock_report.tcl`,
extracted, committed as `runs/clock_report.txt`); the command gives 37.9 ps
of skew. Runs are listed in [runs/runs.rst](runs/runs.rst).

## Closed and open

Closed:

- Specification, interface, design review, testbench and integration notes
  (`doc/`), with the clock structure and its budget by level against F8.
- RTL, reference model and testbench: design, bench, coverage, mutants,
  gatesim, equiv, rtl, structure and crossings pass on the final netlist.
  The SRAMs stay idle in test mode, which bench run `scan_hold` checks.
- Core clock: a structure built from the floorplan (clock gates copied to
  the leaves of at most 16 registers, three levels of buffers, a trunk from
  the corner pin) meets insertion delay, skew and slew at every corner
  (`runs/clock_tree.rst`, `runs/signoff_f5_f6.rst`). It had its own review
  from the requirements and the specification's clocking sections
  (`doc/design_review.rst`, third section): no case needs an RTL, constraint
  or flow change, and the budget now has a row for the SRAM clock buffer.
- Clock gating: the specification gives exact edge counts for every gated
  group, and `tests/gating/` checks them by counting gated clock edges on
  the RTL of 1.0 and of the ECO. It catches the five mutants that survive
  sign-off's pin-level bench (`doc/testbench.rst`); the command's mutant
  rates stay at 90% and 90%.
- Hold in both modes at SS and FF, through global-route repair and the ECO
  stage on the routed block (`flow/11_eco.tcl`), which repairs hold to a
  5 ps margin on extracted parasitics and routes incrementally, falling back
  to a full route if that stalls.
- Reset removal, grid, power, IR drop, parasitics and electrical checks.
- Flow: stages rerun on a change of their own files or settings only; the
  outline is fixed and checked; detailed routing converges in about 20
  minutes.
- Hand-off views from `make views`, each read back by its consumer. On F8's
  database every view was written and read back, and the shipped SDC gave
  the project constraints' worst setup and hold within 0.002 ps in both
  modes at SS and FF.

Open:

- Each ECO route so far stops once on `u_ahb_slave.rdata[18]/SE`
  (DRT-1231) and routes clean after that net's wire is removed, about
  8 minutes lost. The ECO stage's full-route fallback has not run on this
  block.
- Release 1.1, the MTU tag ECO, is being built and has not signed off.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout with its Python module, GNU make and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and is not copied
here.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, scan swap, floorplan, pins, power grid, placement (`build/eif/`) |
| `make gds` | clock tree, global and detailed routing, the ECO stage, fill, extraction and GDS after placement |
| `make views` | the hand-off views in `build/views/`, each read back (`make views_only` without rebuilding) |
| `make clock_report` | insertion delay, skew and slew at every flop and SRAM clock pin; fails on a missed target |
| `make checks` | the project's own checks: hold-buffer share, Vt mix, utilization, scan shift, four-state reset |
| `make ci` | the test command (below) |
| `make signoff` | the whole flow, `signoff run signoff/eif.toml`, the clock report and the project's checks |
| `make LANES=3 place` | the three-lane variant, in `build/eif_lanes3/` |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench,mutants,coverage`, the flow through placement, the
floorplan and scan check with its bad-input cases, and `signoff run --early`
on the placed database. `build/` may be a link to a cache folder and is not
committed. A stage reruns when the content of its input files or its own
settings change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sram/` | overwrite models of the three SRAM macros |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC for the functional and shift modes, and the flow's own |
| `flow/` | one Tcl script per stage, settings and make fragments |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, testbench, integration notes |
| `runs/` | run table, run records, layout pictures |
| `views/` | the committed pin order |
| `tests/` | inputs and demonstrations for the project's own checks |
