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

![Layout of release 3.1, the three-lane derivative](runs/final_lanes3_k3.png)

The picture is the routed block of release 3.1, run K3 (blue: SRAM macros,
green: cell density, orange: clock gates and clock buffers, red: pins).
Release 1.2's is `runs/final_lanes2_k1.png` and release 2.1's
`runs/final_1250mhz_k2.png`.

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
| 1.2 | `7dcd80c` (run F17, layout equal to K1's) | commands refused while the core is in reset; the MTU tag change in the RTL; implemented from synthesis in 1.0's outline, pins and SRAMs | SIGNOFF PASS, runs L1 (29 checks) and F17 from a clean checkout; clock report, every project check and the views pass |
| 2.1 | `7dcd80c` (run F17, layout equal to K2's) | release 1.2's function at 1.25 GHz (`grades/1250mhz/`, `SPEED_GRADE=1250mhz`) in 1.2's outline, pins and SRAMs | SIGNOFF PASS, runs L2 (30 checks, frozen included) and F17; clock report, every project check and the views pass |
| 3.1 | `7dcd80c` (run F17, layout equal to K3's) | release 1.2's function with three lanes and 24 SRAMs (`derivatives/lanes3/`, `LANES=3`) | SIGNOFF PASS, runs L3 (29 checks) and F17; clock report, every project check, `make mutant_26` and the views pass |

## Status

All three current releases are **signed off**, and one `make -j2 signoff`
from a clean checkout rebuilds and signs off all three (run F17):

- Runs K1, K2 and K3 built 1.2, 2.1 and 3.1 from synthesis in an empty
  build folder with the RTL and flow of `d39905d` (`make gds`, `make
  grade_1250mhz`, `make lanes3`, 8 threads, two side by side), and signed
  them off with `--record`, which wrote their rows in `runs/signoff.csv`.
  K1 and K3 gave SIGNOFF PASS with 28 checks. K2 failed gatesim on one
  random start of the `scan_hold` run's final netlist, whose first shift
  phase took 73 descriptors against its quota of 75 and stopped there
  (`runs/release_1_2.rst`). The bench's phases now run on, up to twice their
  length, until they have their stimulus (`c548e81`).
- Runs L1, L2 and L3 signed off the same three databases again with the
  bench of `c548e81`, the record compared against K's rows: SIGNOFF PASS
  with 29, 30 and 29 checks. Later commits change only documents and run
  records.
- The clock report and every project check pass on all three databases,
  `make mutant_26` passes on the derivative's sources, and the views of each
  (`make views`, `make views_1250mhz`, `make views_lanes3`) were written from
  its database and read back. The views runs found every stage up to date by
  content at `8149701`, so the committed RTL and flow are those that built
  the three databases.
- CI, `.ci/run` with an empty HOME in a fresh clone of `8149701`, passed in
  734 s (run B10).
- Run F17, `make -j2 signoff NUM_THREADS=8` in a fresh clone of `7dcd80c`
  with an empty build folder, built all three releases from synthesis in
  1 hour 51 minutes and gave SIGNOFF PASS for 1.2 (28 checks), 3.1 (28) and
  2.1 (29), record included. The lock check had nothing to judge in a clone
  outside the project's folder, and passed in L1 to L3. The clock report,
  every project check and `make mutant_26` passed, and the synthesized
  netlists and the routed databases equal K1's, K2's and K3's byte for byte,
  so the figures below hold for `7dcd80c` and later commits, which change
  only documents and run records.

The outlines are fixed: core 234.954 x 146.610 um and die 239.274 x
150.930 um for the two-lane releases, core 286.038 x 178.740 um and die
290.358 x 183.060 um for the derivative.

| Target (specification) | Limit | Release 1.2, K1 | Release 2.1, K2 (0.8 ns) | Release 3.1, K3 |
|---|---|---|---|---|
| Throughput per lane | 100% less one cycle per table write | 100% | 100% | 100% |
| Latency | at most 13 cycles | 11 cycles | 11 cycles | 11 cycles |
| Setup, both modes, SS, TT and FF, extracted | met | met, worst +203.8 ps (port entry to lane 1's `m1_failed`) | met, worst +51.1 ps (port entry to lane 1's `m1_failed`) | met, worst +113.2 ps (lane 0's port read-back to the read register) |
| Hold and removal, both modes, extracted | met | met, worst +5.1 ps at FF | met, worst +3.3 ps at FF | met, worst +3.7 ps at SS (`scan_in[0]`), +4.8 ps at FF |
| Core clock insertion delay | at most 350 ps, SS and FF | 256.4 to 314.3 ps at SS, 175.4 to 216.5 ps at FF | 249.6 to 298.6 ps at SS, 175.0 to 203.7 ps at FF | 273.9 to 342.5 ps at SS, 191.1 to 243.2 ps at FF |
| Core clock skew, SRAM pins counted | at most 80 ps | 57.9 ps at SS, 41.1 ps at FF | 48.9 ps at SS, 28.7 ps at FF | 68.6 ps at SS, 52.1 ps at FF |
| Clock slew at registers, TT | at most 60 ps | core_clk 38.0 ps, fabric_clk 33.5 ps | core_clk 37.7 ps, fabric_clk 29.2 ps | core_clk 32.3 ps, fabric_clk 34.3 ps |
| Port registers from the mean arrival | at most 50 ps | 15.9 ps (core_clk), 15.1 ps (fabric_clk) | 17.1 ps (sign-off's bar at 0.8 ns: 40 ps), 16.7 ps | 20.6 ps (core_clk), 16.0 ps (fabric_clk) |
| Slew, capacitance, fanout | Liberty limits | no violation | no violation | no violation |
| Hold buffers | under 10% of standard-cell area | 5.08% | 4.87% | 6.62% |
| SLVT cells | at most 32% | 3.24% | 3.20% | 3.72% |
| Power, TT, workload | reported | 92.2 mW (estimate, typical-only SRAM views) | 115.0 mW (estimate) | 140.7 mW (estimate) |
| Static IR drop | at most 3% per rail | 0.87% VDD (6.1 mV), 0.77% VSS | 1.07% VDD (7.5 mV), 0.92% VSS | 0.82% VDD (5.8 mV), 0.70% VSS |
| Routing | no violation, no open or short | 0 router violations, routing check passes | the same | the same |
| LVS | clean | passes | passes | passes |
| DRC | no class beyond a stock block's | passes | passes | passes |
| Scan shift, every chain | passes | 12 chains, 6,868 flops, pass | 12 chains, 6,868 flops, pass | 12 chains, 9,721 flops, pass |
| Four-state reset, RTL and final netlist | no control output X | pass | pass | pass |
| Outline | fixed at RTL freeze | die 36,114 um2, 55.3% utilization | 1.2's, 55.3% | die 53,153 um2 (its own), 55.6% |
| Cells | at most 42,000 | 20,837 synthesized, 27,262 routed | 20,837 synthesized, 27,398 routed | 29,671 synthesized, 40,871 routed (ceiling 60,000) |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 85% | 90%, 95% |
| Coverage | 90% of lines and branches | 100% of lines and branches | 100% | 100% |

Clock figures are the clock report's (`scripts/clock_report.tcl`,
extracted, committed as `runs/clock_report_1_2.txt`, `runs/clock_report_2_1.txt`
and `runs/clock_report_3_1.txt`); worst paths by mode and corner are in
`runs/worst_paths_1_2.txt`, `_2_1` and `_3_1`. Runs are listed in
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
- Releases 1.2, 2.1 and 3.1 (runs K1 to K3 and L1 to L3): design, bench,
  coverage, mutants, gatesim, equiv, rtl, structure, crossings, every layout
  check and the record of sign-off pass, and so do the clock report and the
  project's checks.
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

- Hold in 2.1 ends at +3.3 ps at FF and in 3.1 at +3.7 ps at SS, on an
  input-port path, under the ECO stage's 5 ps margin. The grade's stage
  repairs hold in one round, and the derivative's last round found no flop or
  SRAM input under the margin; the difference from sign-off was not traced.
- The derivative's ECO stage took 48 minutes in K3 (three detailed routes)
  and 2 hours in F16 (four), since each detailed route runs the router's
  first passes over the whole block however few nets changed.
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
- The scan_hold run keeps the AHB side idle for 8 cycles after each reset
  pulse. Scratch copies of the bench, not committed, ran it on the RTL at
  `7dcd80c` with 10 seeds each. With the wait after core resets only, the
  write data assertion in `eif_access` fired once (seed 7). With the wait
  after fabric resets only, all 10 passed. So the refusal covers the core
  reset, but at the equal clock rates of test mode a fabric reset of 4
  cycles lets the next command reach the core within its last write's
  11-cycle schedule. At the functional clocks the next request comes 17.5 ns
  after the last, against at most 14 ns for the old write (11.2 ns at
  1.25 GHz). Whether a bench run reaches that case in `func` was not
  checked. The bench's comment still names the core reset as the reason for
  the wait.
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
