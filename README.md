# Babahoyo-EIF egress interface table

The egress interface table of a multiservice edge router ASIC turns each
next-hop result into a 256-bit merged egress descriptor. Each of its two lanes
accepts one 96-bit descriptor per cycle, walks the chain VRF interface, VLAN
sub-interface, LAG and port in its own copy of the four tables, merges their
attributes, flags MTU and parity errors, and delivers the result 11 cycles
later. Software writes and reads the tables through a 32-bit AHB-Lite slave on
a 400 MHz fabric clock. The block is one flat ASAP7 block at 1.0 GHz with 16
SRAM macros, its core clock entering at the southwest corner.

![Layout, two lanes](runs/final_lanes2_r3.png)

The picture is the routed design of run F4, commit `7bdba93` (blue: SRAM
macros, green: cell density, orange: clock gates and clock buffers, red:
pins).

## Status

The design is **not signed off**. The latest whole sign-off run, F4, on the
routed database of commit `7bdba93` (run R3's last route), gave SIGNOFF
FAIL: 26 checks pass, and three items stay open in `signoff/pending`:

- hold at one endpoint, `scan_in[0]` to the first flop of chain 0, -7.1 ps
  at FF and -5.3 ps at SS in both modes;
- register clock slew of `fabric_clk` at three pins, 64.2 ps at TT against
  60 (`core_clk` has 48.7 ps);
- the record, which only a passing run can write.

The figures below are F4's (flow of commit `7bdba93`, built in one build
folder stage by stage, not from a clean checkout) unless a row names another
run. RTL freeze was declared at `ad18cee`; the one RTL change since, which
holds the SRAMs idle in test mode, names its reason in its commit
(`08a9365`). The outline is fixed: core 234.954 x 146.610 um, die 239.274 x
150.930 um. No release has been made: the rebuild from a clean checkout with
`make signoff` has not been run.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Throughput per lane | 100% less one cycle per table write | 100% | F4 |
| Latency | at most 13 cycles | 11 cycles | F4 |
| Setup, both modes, SS, TT and FF, extracted | met | met, worst +174.4 ps | F4 |
| Hold and removal, both modes, extracted | met | -7.1 ps at FF at one scan input path, all else met | F4 |
| Core clock insertion delay | at most 350 ps, SS and FF | 260.5 to 305.7 ps at SS, 179.2 to 210.9 ps at FF | F4 |
| Core clock skew, SRAM pins counted | at most 80 ps | 45.1 ps at SS, 31.7 ps at FF | F4 |
| Clock slew at registers, TT | at most 60 ps | core_clk 48.7 ps; fabric_clk 64.2 ps at 3 pins | F4 |
| Port registers from the mean arrival | at most 50 ps | 21.2 ps | F4 |
| Slew, capacitance, fanout | Liberty limits | no violation | F4 |
| Hold buffers | under 10% of standard-cell area | 5.28% | F4 |
| SLVT cells | at most 32% | 2.42% | F4 |
| Power, TT, workload | reported | 91.6 mW, 69.6 mW in the SRAMs (estimate, typical-only SRAM views) | F4 |
| Static IR drop | at most 3% per rail | 0.80% VDD (5.6 mV), 0.70% VSS | F4 |
| Routing | no violation, no open or short | 0 router violations, routing check passes | F4 |
| LVS | clean | passes | F4 |
| DRC | no class beyond a stock block's | passes | F4 |
| Scan shift, every chain | passes | 12 chains, 6,868 flops, pass | F4 |
| Four-state reset, RTL and final netlist | no control output X | pass | F4 |
| Outline | fixed at RTL freeze | die 36,114 um2, 55.1% utilization | F4 |
| Cells | at most 42,000 | 20,752 synthesized, 27,059 placed | F4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 85% | F4 |
| Coverage | 90% of lines and branches | 100% of lines and branches | F4 |

Clock figures are the clock report's (`scripts/clock_report.tcl`, extracted);
the command gives 40.6 ps of skew. Runs are listed in
[runs/runs.rst](runs/runs.rst), and every miss stands in
[signoff/pending](signoff/pending).

## Closed and open

Closed:

- Specification, interface, design review, testbench and integration notes
  (`doc/`), with the clock structure and its budget by level.
- RTL, reference model and testbench: design, bench, coverage, mutants,
  gatesim, equiv, rtl, structure and crossings pass on the final netlist.
  The SRAMs stay idle in test mode, which bench run `scan_hold` checks.
- Core clock: a structure built from the floorplan (clock gates copied to
  the leaves, three levels of buffers, a trunk from the corner pin) meets
  insertion delay, skew and slew at every corner (`runs/clock_tree.rst`).
- Reset removal in shift mode, grid, power, IR drop, parasitics and
  electrical checks (F3, F4).
- Flow: stages rerun on a change of their own files or settings only; the
  outline is fixed and checked; detailed routing converges in 16 to 18
  minutes (`runs/route_first.rst`).
- Hand-off views from `make views`, each read back by its consumer. On F4's
  database (`make views_only`, 11 minutes) every view was written and read
  back, and the shipped SDC gave the project constraints' worst setup and
  hold within 0.001 ps in both modes at SS and FF; the target failed only on
  the clock report's `fabric_clk` slew.

Open:

- The hold miss at `scan_in[0]` and the `fabric_clk` slew (F4, above).
- The ECO stage (`flow/11_eco.tcl`) times the routed block on extracted
  parasitics in both modes and repairs it, but its incremental detailed
  route has not converged (37 to 48 violations left), so by default it only
  reports and passes the database on (`runs/signoff_f4.rst`).
- No passing run is recorded in `runs/signoff.csv`, no release rebuild from
  a clean checkout has been run, and `signoff run --release` has not been
  run.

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
