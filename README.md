# Babahoyo-EIF egress interface table

The egress interface table of a multiservice edge router ASIC turns each
next-hop result into a 256-bit merged egress descriptor. Each of its two lanes
accepts one 96-bit descriptor per cycle, walks the chain VRF interface, VLAN
sub-interface, LAG and port in its own copy of the four tables, merges their
attributes, flags MTU and parity errors, and delivers the result 11 cycles
later. Software writes and reads the tables through a 32-bit AHB-Lite slave on
a 400 MHz fabric clock. The block is one flat ASAP7 block with 16 SRAM
macros, its core clock entering at the southwest corner, at 1.0 GHz
(release 1.2) and at 1.25 GHz for the chip's faster grade (release 2.1).
Release 3.1 is the same block with three lanes and 24 SRAMs in an outline of
its own, at 1.0 GHz.

![Layout of release 1.2](runs/final_lanes2_k1.png)

The picture is the routed block of release 1.2, run K1 (blue: SRAM macros,
green: cell density, orange: clock gates and clock buffers, red: pins).

## Releases

Releases 1.2, 2.1 and 3.1 are the current ones. They refuse a table command
written while the fabric still sees the core in reset, which releases 1.0 to
3.0 took and could report aborted while the core executed it
(`runs/release_1_2.rst`). All three are implemented from synthesis on the
same RTL, which now holds the MTU tag change that 1.1 made as an ECO, so the
two-lane product at 1.0 GHz has one release again. Releases 1.0, 1.1, 2.0 and
3.0 are superseded and build, with their ECO scripts and patches
(`eco/mtu_tags/`, `signoff/eif_mtu_tags.toml`), at commit `759de10`.

| Release | Commit | What changed | Verdict |
|---|---|---|---|
| 1.0 | `c64d94b` | the block as specified | superseded; SIGNOFF PASS (`runs/release_1_0.rst`) |
| 1.1 | `b824c94` | `out_mtu_exceeded` counts the VLAN tags that the rewrite block pushes, as an ECO on 1.0's routed database (`eco/mtu_tags/`) | superseded; SIGNOFF PASS (`runs/eco_mtu_tags.rst`) |
| 2.0 | `a7a1001` | release 1.1's function at 1.25 GHz (`core_clk` 0.8 ns) in 1.0's outline, pins and SRAMs | superseded; SIGNOFF PASS (`runs/release_2_0.rst`) |
| 3.0 | `e1a360f` | release 1.1's function with three lanes and 24 SRAMs in its own outline | superseded; SIGNOFF PASS, all four from a clean checkout in run F16 at `ad7dbba` (`runs/release_3_0.rst`) |
| 1.2 | `d39905d` (run K1) | commands refused while the core is in reset; the MTU tag change in the RTL; implemented from synthesis in 1.0's outline, pins and SRAMs | SIGNOFF PASS, run K1 with `--record` (28 checks pass, the record's rows written), clock report and every project check pass |
| 2.1 | - | release 1.2's function at 1.25 GHz (`grades/1250mhz/`, `SPEED_GRADE=1250mhz`) | open: run K2 in progress |
| 3.1 | - | release 1.2's function with three lanes and 24 SRAMs (`derivatives/lanes3/`, `LANES=3`) | open: run K3 in progress |

## Status

Release 1.2 is **signed off**. Run K1, `make gds NUM_THREADS=8` from
synthesis in an empty build folder with the RTL and flow of `d39905d`, then
`signoff run signoff/eif.toml --record`, gave SIGNOFF PASS with 28 checks
passing and wrote 1.2's rows in `runs/signoff.csv`. The clock report and
every project check pass on its database (`runs/release_1_2.rst`, worst
paths in `runs/worst_paths_1_2.txt`). Its ECO stage now judges and repairs
hold on the extraction of the routed block, as the grade's does.

Releases 2.1 and 3.1 are **open**: their runs (K2, K3) were still building
when this was written.

No `make -j2 signoff` from a clean checkout has been run since `759de10`.

The outlines are fixed: core 234.954 x 146.610 um and die 239.274 x
150.930 um for the two-lane releases, core 286.038 x 178.740 um and die
290.358 x 183.060 um for the derivative.

| Target (specification) | Limit | Release 1.2, run K1 |
|---|---|---|
| Throughput per lane | 100% less one cycle per table write | 100% |
| Latency | at most 13 cycles | 11 cycles |
| Setup, both modes, SS, TT and FF, extracted | met | met, worst +203.8 ps (port entry to lane 1's `m1_failed`) |
| Hold and removal, both modes, extracted | met | met, worst +5.1 ps at FF |
| Core clock insertion delay | at most 350 ps, SS and FF | 256.4 to 314.3 ps at SS, 175.4 to 216.5 ps at FF |
| Core clock skew, SRAM pins counted | at most 80 ps | 57.9 ps at SS, 41.1 ps at FF |
| Clock slew at registers, TT | at most 60 ps | core_clk 38.0 ps, fabric_clk 33.5 ps |
| Port registers from the mean arrival | at most 50 ps | 15.9 ps (core_clk), 15.1 ps (fabric_clk) |
| Slew, capacitance, fanout | Liberty limits | no violation |
| Hold buffers | under 10% of standard-cell area | 5.08% |
| SLVT cells | at most 32% | 3.24% |
| Power, TT, workload | reported | 92.2 mW (estimate, typical-only SRAM views) |
| Static IR drop | at most 3% per rail | 0.87% VDD (6.1 mV), 0.77% VSS |
| Routing | no violation, no open or short | 0 router violations, routing check passes |
| LVS | clean | passes |
| DRC | no class beyond a stock block's | passes |
| Scan shift, every chain | passes | 12 chains, 6,868 flops, pass |
| Four-state reset, RTL and final netlist | no control output X | pass |
| Outline | fixed at RTL freeze | die 36,114 um2, 55.3% utilization |
| Cells | at most 42,000 | 20,837 synthesized, 27,262 placed |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% |
| Coverage | 90% of lines and branches | 100% of lines and branches |

Clock figures are the clock report's (`scripts/clock_report.tcl`,
extracted, committed as `runs/clock_report_1_2.txt`). Runs are listed in
[runs/runs.rst](runs/runs.rst); the figures of the superseded releases are
in their records.

## Closed and open

Closed:

- Specification, interface, design review, testbench and integration notes
  (`doc/`). The interface gives the outcome of a command written while
  STATUS shows the core in reset, when `in_ready` is high again and which
  deliveries may follow the fall of `core_rst_n`, that a transfer whose
  address phase is at a command's data-phase end finds its channel busy, the
  16 fabric cycle bound of a write and of a read-back with a free slot, and
  what a fabric reset alone does to a held error capture. The specification
  says that both clocks run continuously in `func`, and that only the first
  flop of each two-flop synchronizer and the core reset synchronizer are left
  out of the scan chains.
- RTL, reference model and testbench. The bench's `core_reset` run ends
  with a sweep of command pairs across the release of `core_rst_n`, which
  fails on the slave of `759de10` and passes on the current one
  (`doc/testbench.rst`, `runs/release_1_2.rst`).
- Release 1.2 (run K1): design, bench, coverage, mutants, gatesim, equiv,
  rtl, structure, crossings and every layout check of sign-off pass, and so
  do the clock report and the project's checks.
- Clock gating: the specification gives exact edge counts for every gated
  group, and `tests/gating/` checks them by counting gated clock edges on
  the RTL and on the derivative's copy (all three lanes, and a copy with
  lane 2's stage 5 gate held open must fail). It catches the five mutants
  that survive sign-off's pin-level bench (`doc/testbench.rst`).
- The error capture bench (`tests/error_capture/`) catches mutant 105 of the
  grade's draw on the RTL of the grade and of the derivative.
- Survivor 26 of the derivative's draw is proved equivalent under the
  specified reset (`make mutant_26`, `doc/testbench.rst`).
- Flow: stages rerun on a change of their own files or settings only; the
  outlines are fixed and checked; the ECO stage on the routed block times
  both modes on extracted parasitics and repairs hold there, in every
  release.

Open:

- Releases 2.1 and 3.1 (runs K2 and K3) were still building.
- No `make -j2 signoff` from a clean checkout, and no CI run, at the current
  commit.
- The derivative's ECO stage takes about 2 hours (7,129 s in F16), since
  each of its four detailed routes runs the router's first passes over the
  whole block however few nets changed.
- The formal check of survivor 26 leaves out the first edge after power-up
  and assumes both copies of the lane start in the same state; it runs in
  `make lanes3_signoff`, not in CI.
- At 0.8 ns sign-off's mutants catch 85% of the control draw. Mutant 105
  survives sign-off's bench there; the error capture bench catches it, but
  sign-off does not run that bench.
- The command sweep checks a write's edge through the specified offset from
  its bubble and not at the macros, and sits at one phase of the two clocks.
- The scan stitch script's comment (`flow/scan_stitch.tcl`) still says that
  every synchronizer stage stays out of the chains, and the functional
  constraints' comment names only releases 1.0 and 1.1 for the 1,000 ps
  period. Both are stage inputs, so editing them reruns every layout, and
  they were left as they are.
- The scan_hold run keeps the AHB side idle for 8 cycles after each core
  reset pulse, because at equal clock rates a command sent just after the
  reset could reach the core while it still ran the first write. Whether the
  refusal of commands during the core's reset state makes that wait
  unnecessary was not tried.
- Some flow scripts repeat code: the routing-layer setup of
  `flow/7_cts.tcl` in `flow/eco_clock.tcl`, the wire handling of
  `flow/11_eco.tcl` in `flow/eco_wires.tcl`, and the pin query of
  `flow/4_pins.tcl` in `flow/views_pins.tcl`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, SymbiYosys with Yices (`make mutant_26` only), KLayout with
its Python module, GNU make and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and is not copied
here.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, scan swap, floorplan, pins, power grid, placement (`build/eif/`) |
| `make gds` | clock tree, global and detailed routing, the ECO stage, fill, extraction and GDS after placement |
| `make views` | the hand-off views of release 1.2 in `build/views/`, each read back (`make views_only` without rebuilding) |
| `make clock_report` | insertion delay, skew and slew at every flop and SRAM clock pin; fails on a missed target |
| `make checks` | the project's own checks: hold-buffer share, Vt mix, utilization, scan shift, four-state reset |
| `make gating` | the clock gating bench on the RTL and on the derivative's copy (`make gating_mutants` on five faulty copies) |
| `make ci` | the test command (below) |
| `make grade_1250mhz` | release 2.1, the 1.25 GHz grade, from synthesis to GDS in `build/eif_1250mhz/` (`make grade_1250mhz_place` through placement) |
| `make grade_1250mhz_signoff` | the grade, `signoff run signoff/eif_1250mhz.toml`, its clock report and the project's checks |
| `make views_1250mhz` | the hand-off views of release 2.1 in `build/views_1250mhz/`, each read back |
| `make signoff` | release 1.2 to GDS and `signoff run signoff/eif.toml`, the grade and its sign-off, and the derivative and its sign-off, each with the clock report and the project's checks (`make -j2 signoff` builds the derivative beside the two-lane releases) |
| `make lanes3` | release 3.1, the three-lane derivative, from synthesis to GDS in `build/eif_lanes3/` (`make lanes3_place` through placement) |
| `make lanes3_signoff` | the derivative, `signoff run signoff/eif_lanes3.toml`, its clock report, the project's checks and `make mutant_26` |
| `make mutant_26` | the formal check that survivor 26 of the derivative's draw is equivalent under the specified reset and differs after a one-edge reset (`tests/mutant_26/`, about 6 minutes) |
| `make views_lanes3` | the hand-off views of release 3.1 in `build/views_lanes3/`, each read back |
| `make error_capture` | the error capture bench on the RTL of the grade and of the derivative (`make error_capture_mutants` on the faulty copy of mutant 105) |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench` on release 1.2, on the grade and on the
derivative, with mutants and coverage on 1.2 and on the grade; the clock
gating and error capture benches and their faulty copies; `signoff run
--early` on the synthesized netlists of 1.2 and of the grade; and, beside
those, the derivative's flow through placement, the floorplan and scan check
with its bad-input cases, and `signoff run --early` on the derivative's
placed database. Every release shares the flow scripts, so only the
derivative is placed in CI. `build/` may be a link to a cache folder and is
not committed. A stage reruns when the content of its input files or its own
settings change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sram/` | overwrite models of the three SRAM macros |
| `model/`, `tb/` | reference model, testbench and the pending list |
| `constraints/` | SDC for the functional and shift modes, and the flow's own |
| `flow/` | one Tcl script per stage, settings and make fragments |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.2, 2.1 and 3.1, of the superseded ECO (`eif_mtu_tags.toml`, built at `759de10`), and locked limits |
| `eco/` | the MTU tag ECO of release 1.1: patches, scripts and make fragment, outside the build, which run at `759de10` |
| `grades/` | the 1.25 GHz grade: its design description and make fragment |
| `derivatives/` | the three-lane derivative: its patches, design description and make fragment |
| `doc/` | specification, interface, design review, testbench, integration notes |
| `runs/` | run table, run records, layout pictures |
| `views/` | the committed pin orders of the two-lane and three-lane outlines |
| `tests/` | inputs and demonstrations for the project's own checks |
