# Babahoyo-EIF egress interface table

The egress interface table of a multiservice edge router ASIC turns each
next-hop result into a 256-bit merged egress descriptor. Each of its two lanes
accepts one 96-bit descriptor per cycle, walks the chain VRF interface, VLAN
sub-interface, LAG and port in its own copy of the four tables, merges their
attributes, flags MTU and parity errors, and delivers the result 11 cycles
later. Software writes and reads the tables through a 32-bit AHB-Lite slave on
a 400 MHz fabric clock. The block is one flat ASAP7 block with 16 SRAM
macros, its core clock entering at the southwest corner, at 1.0 GHz
(release 1.3) and at 1.25 GHz for the chip's faster grade (release 2.2).
Release 3.2 is the same block with three lanes and 24 SRAMs in an outline of
its own, at 1.0 GHz.

![Layout of release 3.2, the three-lane derivative](runs/final_lanes3_m3.png)

The picture is the routed block of release 3.2, run M3 (blue: SRAM macros,
green: cell density, orange: clock gates and clock buffers, red: pins).
Release 1.3's is `runs/final_lanes2_m1.png` and release 2.2's
`runs/final_1250mhz_m2.png`.

## Releases

Releases 1.3, 2.2 and 3.2 are the current ones. In them the core starts a
table write or a read-back only once the previous access of that channel has
ended. Releases 1.2, 2.1 and 3.1 started a write at every rise of the
request, and in test mode, where both clocks run at 100 MHz, a minimum fabric
reset in the middle of a write let the next command start inside the old
write's schedule (`runs/release_1_3.rst`). All three are implemented from
synthesis on the same RTL, in the outlines, pins and SRAM placement of the
releases before them. Releases 1.2, 2.1 and 3.1 are superseded and build at
commit `1764866`. Releases 1.0, 1.1, 2.0 and 3.0 build, with the ECO
scripts and patches of 1.1 (`eco/mtu_tags/`, `signoff/eif_mtu_tags.toml`),
at commit `759de10`.

| Release | Commit | What changed | Verdict |
|---|---|---|---|
| 1.0 | `c64d94b` | the block as specified | superseded; SIGNOFF PASS (`runs/release_1_0.rst`) |
| 1.1 | `b824c94` | `out_mtu_exceeded` counts the VLAN tags that the rewrite block pushes, as an ECO on 1.0's routed database (`eco/mtu_tags/`) | superseded; SIGNOFF PASS (`runs/eco_mtu_tags.rst`) |
| 2.0 | `a7a1001` | release 1.1's function at 1.25 GHz (`core_clk` 0.8 ns) in 1.0's outline, pins and SRAMs | superseded; SIGNOFF PASS (`runs/release_2_0.rst`) |
| 3.0 | `e1a360f` | release 1.1's function with three lanes and 24 SRAMs in its own outline | superseded; SIGNOFF PASS, all four from a clean checkout in run F16 at `ad7dbba` (`runs/release_3_0.rst`) |
| 1.2 | `7dcd80c` (run F17, layout equal to K1's) | commands refused while the core is in reset; the MTU tag change in the RTL; implemented from synthesis in 1.0's outline, pins and SRAMs | superseded, builds at `1764866`; SIGNOFF PASS, runs L1 and F17 (`runs/release_1_2.rst`) |
| 2.1 | `7dcd80c` (run F17, layout equal to K2's) | release 1.2's function at 1.25 GHz (`grades/1250mhz/`, `SPEED_GRADE=1250mhz`) in 1.2's outline, pins and SRAMs | superseded, builds at `1764866`; SIGNOFF PASS, runs L2 and F17 |
| 3.1 | `7dcd80c` (run F17, layout equal to K3's) | release 1.2's function with three lanes and 24 SRAMs (`derivatives/lanes3/`, `LANES=3`) | superseded, builds at `1764866`; SIGNOFF PASS, runs L3 and F17 |
| 1.3 | `a1fd239` (run F18, layout equal to M1's) | each channel starts an access only once its last one has ended; implemented from synthesis in 1.2's outline, pins and SRAMs | SIGNOFF PASS, runs N4 (29 checks) and F18 from a clean checkout; clock report, every project check and the views pass |
| 2.2 | `a1fd239` (run F18, layout equal to M2's) | release 1.3's function at 1.25 GHz in 1.2's outline, pins and SRAMs | SIGNOFF PASS, runs N5 (30 checks, frozen included) and F18; clock report, every project check and the views pass |
| 3.2 | `a1fd239` (run F18, layout equal to M3's) | release 1.3's function with three lanes and 24 SRAMs | SIGNOFF PASS, runs N6 (29 checks) and F18; clock report, every project check, `make mutant_26` and the views pass |

## Status

All three current releases are **signed off**, and one `make -j2 signoff`
from a clean checkout rebuilds and signs off all three (run F18):

- Runs M1, M2 and M3 built 1.3, 2.2 and 3.2 from synthesis in an empty
  build folder with the RTL and flow of `eacbaa1` (`make gds`, `make
  grade_1250mhz`, `make lanes3`, 8 threads, two side by side). Runs N1, N2
  and N3 signed them off with `--record`, which wrote their rows in
  `runs/signoff.csv`: SIGNOFF PASS with 28, 29 (frozen included) and 28
  checks. Two mutants of the new channel logic survived their bench.
- The bench of `a1fd239` checks the earliest start of a second write and
  the start of a read-back in test mode, and catches both. Runs N4, N5 and
  N6 signed off the same three databases with it, the record compared
  against N's rows: SIGNOFF PASS with 29, 30 and 29 checks, mutants 93.3%,
  93.3% and 90% of all (`runs/release_1_3.rst`).
- The clock report and every project check pass on all three databases,
  `make mutant_26` passes on the derivative's sources, and the views of each
  (`make views`, `make views_1250mhz`, `make views_lanes3`) were written
  from its database and read back. The views runs found every stage up to
  date by content at `a6bf2c1`, whose RTL and flow equal `a1fd239`'s.
- Run F18, `make -j2 signoff NUM_THREADS=8` in a fresh clone of `800be5b`
  with an empty build folder, built all three releases from synthesis in
  2 hours 22 minutes and gave SIGNOFF PASS for 1.3 (28 checks), 2.2 (29) and
  3.2 (28), record included, with the bench before `a1fd239`. The lock check
  had nothing to judge in a clone outside the project's folder, and passed
  in N4 to N6. The clock report, every project check and `make mutant_26`
  passed, and the synthesized netlists and the routed databases equal M1's,
  M2's and M3's byte for byte, so the figures below hold for `a1fd239`
  and the commits after it, which change only documents and one bench
  comment.
- CI, `.ci/run` with an empty HOME in a fresh clone of `a1fd239`, passed
  in 722 s (run B11). The faulty copies of the gating and error capture
  benches failed there as required.

The outlines are fixed: core 234.954 x 146.610 um and die 239.274 x
150.930 um for the two-lane releases, core 286.038 x 178.740 um and die
290.358 x 183.060 um for the derivative.

| Target (specification) | Limit | Release 1.3, M1 | Release 2.2, M2 (0.8 ns) | Release 3.2, M3 |
|---|---|---|---|---|
| Throughput per lane | 100% less one cycle per table write | 100% | 100% | 100% |
| Latency | at most 13 cycles | 11 cycles | 11 cycles | 11 cycles |
| Setup, both modes, SS, TT and FF, extracted | met | met, worst +118.0 ps (lane 0's `out_parity_error` to its port) | met, worst +7.1 ps (the same path) | met, worst +137.1 ps (lane 1's VLAN read-back to the read register) |
| Hold and removal, both modes, extracted | met | met, worst +4.6 ps at FF | met, worst +4.5 ps at FF | met, worst +5.0 ps at SS (`scan_in[0]`) and at FF |
| Core clock insertion delay | at most 350 ps, SS and FF | 262.8 to 316.3 ps at SS, 179.9 to 219.2 ps at FF | 260.4 to 312.5 ps at SS, 176.9 to 216.0 ps at FF | 270.6 to 334.2 ps at SS, 185.7 to 238.8 ps at FF |
| Core clock skew, SRAM pins counted | at most 80 ps | 53.5 ps at SS, 39.3 ps at FF | 52.1 ps at SS, 39.1 ps at FF | 63.6 ps at SS, 53.1 ps at FF |
| Clock slew at registers, TT | at most 60 ps | core_clk 38.1 ps, fabric_clk 28.9 ps | core_clk 38.7 ps, fabric_clk 27.3 ps | core_clk 38.8 ps, fabric_clk 27.4 ps |
| Port registers from the mean arrival | at most 50 ps | 21.1 ps (core_clk), 17.6 ps (fabric_clk) | 23.6 ps (sign-off's bar at 0.8 ns: 40 ps), 17.3 ps | 32.3 ps (core_clk), 18.8 ps (fabric_clk) |
| Slew, capacitance, fanout | Liberty limits | no violation | no violation | no violation |
| Hold buffers | under 10% of standard-cell area | 4.84% | 4.71% | 7.11% |
| SLVT cells | at most 32% | 3.27% | 3.23% | 3.79% |
| Power, TT, workload | reported | 92.4 mW (estimate, typical-only SRAM views) | 114.4 mW (estimate) | 141.0 mW (estimate) |
| Static IR drop | at most 3% per rail | 0.90% VDD (6.3 mV), 0.78% VSS | 1.22% VDD (8.5 mV), 0.97% VSS | 0.79% VDD (5.6 mV), 0.68% VSS |
| Routing | no violation, no open or short | 0 router violations, routing check passes | the same | the same |
| LVS | clean | passes | passes | passes |
| DRC | no class beyond a stock block's | passes | passes | passes |
| Scan shift, every chain | passes | 12 chains, 6,869 flops, pass | 12 chains, 6,869 flops, pass | 12 chains, 9,722 flops, pass |
| Four-state reset, RTL and final netlist | no control output X | pass | pass | pass |
| Outline | fixed at RTL freeze | die 36,114 um2, 55.5% utilization | 1.3's, 55.4% | die 53,153 um2 (its own), 56.0% |
| Cells | at most 42,000 | 20,869 synthesized, 27,448 routed | 20,869 synthesized, 27,110 routed | 29,634 synthesized, 41,709 routed (ceiling 60,000) |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 90% (N4) | 93.3%, 85% (N5) | 90%, 95% (N6) |
| Coverage | 90% of lines and branches | 100% of lines and branches | 100% | 100% |

Clock figures are the clock report's (`scripts/clock_report.tcl`,
extracted, committed as `runs/clock_report_1_3.txt`, `runs/clock_report_2_2.txt`
and `runs/clock_report_3_2.txt`); worst paths by mode and corner are in
`runs/worst_paths_1_3.txt`, `_2_2` and `_3_2`. Runs are listed in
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
  says that both clocks run continuously in `func`, that only the first flop
  of each two-flop synchronizer and the core reset synchronizer are left out
  of the scan chains, when a write ends, and that each channel starts an
  access only once its last one has ended.
- RTL, reference model and testbench. The bench's `core_reset` run ends
  with a sweep of command pairs across the release of `core_rst_n`, and its
  `scan_hold` run with a sweep of command pairs around a minimum fabric
  reset at 100 MHz on both clocks, which stops on the write data assertion
  with the RTL of `1764866` and passes on the current one, and checks the
  earliest second write to the port table and the read-back start time there
  (`doc/testbench.rst`, `runs/release_1_3.rst`).
- Releases 1.3, 2.2 and 3.2 (runs M1 to M3, N4 to N6 and F18): design, bench,
  coverage, mutants, gatesim, equiv, rtl, structure, crossings, every layout
  check and the record of sign-off pass, and so do the clock report, the
  project's checks and the views.
- Clock gating: the specification gives exact edge counts for every gated
  group, and `tests/gating/` checks them by counting gated clock edges on
  the RTL and on the derivative's copy (all three lanes, and a copy with
  lane 2's stage 5 gate held open must fail). It catches the gated-clock
  mutants that survive sign-off's pin-level bench (`doc/testbench.rst`).
- The error capture bench (`tests/error_capture/`) catches mutant 105 of the
  grade's draw on the RTL of the grade and of the derivative.
- The derivative's survivor that leaves lane 2's `a2_vlan_read` out of the
  synchronous reset (26 in the draws of 3.0 and 3.1, 27 in 3.2's) is proved
  equivalent under the specified reset (`make mutant_26`,
  `doc/testbench.rst`).
- Flow: stages rerun on a change of their own files or settings only; the
  outlines are fixed and checked; the ECO stage on the routed block times
  both modes on extracted parasitics and repairs hold there, in every
  release.

Open:

- The grade's setup ends at +7.1 ps on the path from lane 0's
  `out_parity_error` flop to its port, against +83.6 ps on the worst output
  path of 2.1. The placer put the flop 47 um east of the inverter that
  drives the port and the lane's error logic, so the path runs west and
  back. At 1.0 GHz the same path is the worst one at +118.0 ps.
- Hold ends at +4.6 ps in 1.3 and +4.5 ps in 2.2 at FF, and at +5.0 ps in
  3.2 at SS on an input-port path, at or just under the ECO stage's 5 ps
  margin. The stage repairs hold in one round on the two-lane releases and
  reports the same figures as sign-off.
- The derivative's ECO stage took 78 minutes in M3. Its first incremental
  route did not converge, so it routed every net again, and two rounds of
  hold repair followed, each with a detailed route of the whole block.
- The formal check of the `a2_vlan_read` survivor leaves out the first edge
  after power-up and assumes both copies of the lane start in the same
  state; it runs in `make lanes3_signoff`, not in CI.
- At 0.8 ns sign-off's mutants catch 85% of the control draw. Mutant 105
  survives sign-off's bench there; the error capture bench catches it, but
  sign-off does not run that bench.
- The command sweep across the release of `core_rst_n` checks a write's
  edge through the specified offset from its bubble and not at the macros,
  and sits at one phase of the two clocks. The sweep around a fabric reset
  in test mode also sits at one phase (core edges 2.3 ns before fabric
  edges). It checks nothing in shift on a netlist, where the flops carry
  chain data, and it does not check read data in test mode, where the SRAMs
  are idle. After a VRF, VLAN or LAG write the bench holds the second
  write's bubble only to k+3 core cycles after the first, which is earlier
  than the specification's earliest second write (Write sequence), so a
  change that started that write a few cycles early would pass. Read-back start times
  are checked on idle lanes only. The write data assertion exists only in
  the RTL, so sign-off's netlist runs and mutants do not see it.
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
| `make views` | the hand-off views of release 1.3 in `build/views/`, each read back (`make views_only` without rebuilding) |
| `make clock_report` | insertion delay, skew and slew at every flop and SRAM clock pin; fails on a missed target |
| `make checks` | the project's own checks: hold-buffer share, Vt mix, utilization, scan shift, four-state reset |
| `make gating` | the clock gating bench on the RTL and on the derivative's copy (`make gating_mutants` on five faulty copies) |
| `make ci` | the test command (below) |
| `make grade_1250mhz` | release 2.2, the 1.25 GHz grade, from synthesis to GDS in `build/eif_1250mhz/` (`make grade_1250mhz_place` through placement) |
| `make grade_1250mhz_signoff` | the grade, `signoff run signoff/eif_1250mhz.toml`, its clock report and the project's checks |
| `make views_1250mhz` | the hand-off views of release 2.2 in `build/views_1250mhz/`, each read back |
| `make signoff` | release 1.3 to GDS and `signoff run signoff/eif.toml`, the grade and its sign-off, and the derivative and its sign-off, each with the clock report and the project's checks (`make -j2 signoff` builds the derivative beside the two-lane releases) |
| `make lanes3` | release 3.2, the three-lane derivative, from synthesis to GDS in `build/eif_lanes3/` (`make lanes3_place` through placement) |
| `make lanes3_signoff` | the derivative, `signoff run signoff/eif_lanes3.toml`, its clock report, the project's checks and `make mutant_26` |
| `make mutant_26` | the formal check that survivor 26 of the derivative's draw is equivalent under the specified reset and differs after a one-edge reset (`tests/mutant_26/`, about 6 minutes) |
| `make views_lanes3` | the hand-off views of release 3.2 in `build/views_lanes3/`, each read back |
| `make error_capture` | the error capture bench on the RTL of the grade and of the derivative (`make error_capture_mutants` on the faulty copy of mutant 105) |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench` on release 1.3, on the grade and on the
derivative, with mutants and coverage on 1.3 and on the grade; the clock
gating and error capture benches and their faulty copies; `signoff run
--early` on the synthesized netlists of 1.3 and of the grade; and, beside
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
| `signoff/` | sign-off configurations of 1.3, 2.2 and 3.2, of the superseded ECO (`eif_mtu_tags.toml`, built at `759de10`), and locked limits |
| `eco/` | the MTU tag ECO of release 1.1: patches, scripts and make fragment, outside the build, which run at `759de10` |
| `grades/` | the 1.25 GHz grade: its design description and make fragment |
| `derivatives/` | the three-lane derivative: its patches, design description and make fragment |
| `doc/` | specification, interface, design review, testbench, integration notes |
| `runs/` | run table, run records, layout pictures |
| `views/` | the committed pin orders of the two-lane and three-lane outlines |
| `tests/` | inputs and demonstrations for the project's own checks |
