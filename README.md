# Babahoyo-EIF egress interface table

The egress interface table of a multiservice edge router ASIC turns each
next-hop result into a 256-bit merged egress descriptor. Each of its two lanes
accepts one 96-bit descriptor per cycle, walks the chain VRF interface, VLAN
sub-interface, LAG and port in its own copy of the four tables, merges their
attributes, flags MTU and parity errors, and delivers the result 11 cycles
later. Software writes and reads the tables through a 32-bit AHB-Lite slave on
a 400 MHz fabric clock. The block is one flat ASAP7 block with 16 SRAM
macros, its core clock entering at the southwest corner, at 1.0 GHz
(releases 1.0 and 1.1) and at 1.25 GHz for the chip's faster grade
(release 2.0). Release 3.0 is the same block with three lanes and 24 SRAMs
in an outline of its own, at 1.0 GHz.

![Layout of release 3.0, the three-lane derivative](runs/final_lanes3_t12.png)

The picture is the routed block of release 3.0, run T12 (blue: SRAM macros,
green: cell density, orange: clock gates and clock buffers, red: pins).
Release 2.0's is `runs/final_1250mhz_h1.png`, release 1.1's
`runs/final_mtu_tags_e2.png` and release 1.0's `runs/final_lanes2_f8.png`.

## Releases

| Release | Commit | What changed | Verdict |
|---|---|---|---|
| 1.0 | `c64d94b` | the block as specified | SIGNOFF PASS, run F9 from a fresh clone with an empty build folder (29 checks pass, `runs/release_1_0.rst`) |
| 1.1 | `b824c94` | `out_mtu_exceeded` counts the VLAN tags that the rewrite block pushes, as an ECO on 1.0's routed database (`eco/mtu_tags/`) | SIGNOFF PASS, run E2 and its record run (29 checks pass, `runs/eco_mtu_tags.rst`); both releases SIGNOFF PASS in one `make signoff`, run F11 at `b824c94` |
| 2.0 | `a7a1001` | release 1.1's function at 1.25 GHz (`core_clk` 0.8 ns) in 1.0's outline, pins and SRAMs, implemented again from synthesis (`grades/1250mhz/`, `SPEED_GRADE=1250mhz`) | SIGNOFF PASS, run H1 and its record run (`runs/grade_1250mhz.rst`); all three releases SIGNOFF PASS in one `make -j2 signoff` from a clean checkout, run F14 at `a7a1001` (`runs/release_2_0.rst`) |
| 3.0 | `e1a360f` (run T12) | release 1.1's function with three lanes and 24 SRAMs at 1.0 GHz, in its own outline, floorplan, pins and clock tree, implemented from synthesis (`derivatives/lanes3/`, `LANES=3`) | SIGNOFF PASS, run T12 with `--record` (28 checks pass, the record's rows written), clock report and every project check pass; all four configurations SIGNOFF PASS in one `make -j2 signoff` from a clean checkout, run F16 at `ad7dbba`, 3.0 with 29 checks, record included (`runs/release_3_0.rst`) |

## Status

Release 1.0 is **signed off**: run F8, the routed database of commit
`2c44f08`, gave SIGNOFF PASS with the release bars (`signoff run
--release`, 29 checks pass, last at `c64d94b`), and every project check
passes. Runs F9 and F10 rebuilt it bit for bit from fresh clones with empty
build folders and gave SIGNOFF PASS (`runs/release_1_0.rst`, with F9's time
by stage and the worst paths of each mode and corner in
`runs/worst_paths_1_0.txt`).

Release 1.1 is **signed off**: run E2, the ECO on F10's copy of the 1.0
database, passed every check of `signoff run signoff/eif_mtu_tags.toml` but
the record, which had no row yet, and the record run on the same database
gave SIGNOFF PASS and wrote the rows in `runs/signoff.csv`. Run F11, one
`make signoff NUM_THREADS=8` at `b824c94` in the clone of F10 with every
stage up to date, then gave SIGNOFF PASS for 1.0 (29 checks) and for 1.1
(30 checks, record included), and the clock report and every project check
passed on both databases. The ECO added 145 cells, removed 75 and moved or
resized none (`runs/eco_mtu_tags.rst`, worst paths in
`runs/worst_paths_1_1.txt`). The pending list, `tb/pending`, is empty.

Release 2.0 is **signed off**: run H1, the grade's first full pass from
synthesis at 0.8 ns, passed every check of `signoff run
signoff/eif_1250mhz.toml` but the record, which had no row yet, and the
record run on the same database gave SIGNOFF PASS and wrote the rows
(`runs/grade_1250mhz.rst`, worst paths in `runs/worst_paths_2_0.txt`). The
clock report and every project check pass on its database, and its views
(`make views_1250mhz`) were written and read back: the LEF and the pin order
equal 1.0's, the shipped SDC within 0.001 ps of the project's constraints.
No RTL change was needed. Run F14, one `make -j2 signoff NUM_THREADS=8`
in a fresh clone of `a7a1001` with an empty build folder, gave SIGNOFF PASS
for 1.0 (29 checks), 1.1 (30) and 2.0 (30), and the clock report and every
project check passed on all three databases, each equal byte for byte to
its earlier run's (F10, E2, H1). It took 2 hours 3 minutes
(`runs/release_2_0.rst`, with the time of every stage).

Release 3.0 is **signed off**. Run T12, `make lanes3
NUM_THREADS=8` at `e1a360f` in T9's build folder (every stage up to
detailed routing up to date, the ECO stage and after run again), then
`signoff run signoff/eif_lanes3.toml --record`, gave SIGNOFF PASS with 28
checks passing and wrote the derivative's rows in `runs/signoff.csv`. The
clock report passes (281.7 to 344.1 ps at SS with 62.4 ps of skew, 192.4 to
242.1 ps at FF with 49.7 ps), and so does every project check. The tree
stage balances the regions on a global route, which left the padded
regions up to 28 ps after the unpadded far ones on T9's extraction (368.7
ps). The ECO stage now balances them again on the extraction of the routed
block (`flow/eco_clock.tcl`), and then repairs hold and slew on the
extraction in up to three rounds (`runs/release_3_0.rst`, runs T11-E and
T12). Its views (`make views_lanes3`) were written from T12's database and
read back. The changes to the shared tree and ECO stages are guarded by
settings that are off for two lanes. Run F15, `make -j2 signoff
NUM_THREADS=8` in a fresh clone of `8a4623d` with an empty build folder,
rebuilt 1.0, 1.1 and 2.0 with SIGNOFF PASS each and databases equal to
F14's. Its derivative was stopped in detailed routing, since T11-E had by
then shown the slew miss that `e1a360f` repairs. Run F16, `make -j2 signoff
NUM_THREADS=8` in a fresh clone of `ad7dbba` with an empty build folder,
then built all four configurations from synthesis in 4 hours 3 minutes and
gave SIGNOFF PASS for 1.0 (29 checks), 1.1 (30), 2.0 (30) and 3.0 (29, its
record compared against T12's rows), with the clock report and every
project check passing on each database. Every database of 1.0, 1.1 and 2.0
equals F14's byte for byte, and every database of 3.0 equals T12's, so the
figures below hold for `ad7dbba` as well (`runs/release_3_0.rst`, with the
time of every stage).

RTL freeze was declared at `ad18cee`; the one RTL change since, which holds
the SRAMs idle in test mode, names its reason in its commit (`08a9365`).
Release 1.1 changes the RTL only through `eco/mtu_tags/rtl.patch`,
release 2.0 has no RTL change of its own, and release 3.0 only sets the
lane count of its copy (`derivatives/lanes3/rtl.patch`). The outlines are
fixed: core 234.954 x 146.610 um and die 239.274 x 150.930 um for releases
1.0 to 2.0, core 286.038 x 178.740 um and die 290.358 x 183.060 um for 3.0.

| Target (specification) | Limit | Release 1.0, run F8 | Release 1.1, run E2 | Release 2.0, run H1 | Release 3.0, run T12 (F16 equal) |
|---|---|---|---|---|---|
| Throughput per lane | 100% less one cycle per table write | 100% | 100% | 100% | 100% |
| Latency | at most 13 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Setup, both modes, SS, TT and FF, extracted | met | met, worst +188.8 ps | met, worst +140.6 ps (the new compare) | met at 0.8 ns, worst +62.2 ps (port parity in M1) | met, worst +74.0 ps (lane 1 read-back to the read register) |
| Hold and removal, both modes, extracted | met | met, worst +5.1 ps at FF | met, worst +5.1 ps at FF | met, worst +4.4 ps at FF | met, worst +4.8 ps at FF |
| Core clock insertion delay | at most 350 ps, SS and FF | 268.3 to 323.0 ps at SS, 185.8 to 224.1 ps at FF | 268.4 to 323.7 ps at SS, 185.9 to 224.7 ps at FF | 258.0 to 316.4 ps at SS, 179.0 to 218.1 ps at FF | 281.7 to 344.1 ps at SS, 192.4 to 242.1 ps at FF |
| Core clock skew, SRAM pins counted | at most 80 ps | 54.6 ps at SS, 38.3 ps at FF | 55.3 ps at SS, 38.7 ps at FF | 58.4 ps at SS, 39.1 ps at FF | 62.4 ps at SS, 49.7 ps at FF |
| Clock slew at registers, TT | at most 60 ps | core_clk 38.4 ps, fabric_clk 36.2 ps | the same | core_clk 38.1 ps, fabric_clk 29.1 ps | core_clk 36.1 ps, fabric_clk 26.9 ps |
| Port registers from the mean arrival | at most 50 ps | 17.7 ps | 17.9 ps | 22.2 ps (sign-off's bar at 0.8 ns: 40 ps) | 25.1 ps (fabric_clk), 18.7 ps (core_clk) |
| Slew, capacitance, fanout | Liberty limits | no violation | no violation | no violation | no violation |
| Hold buffers | under 10% of standard-cell area | 4.76% | 4.75% | 5.04% | 7.53% |
| SLVT cells | at most 32% | 3.26% | 3.25% | 3.21% | 3.65% |
| Power, TT, workload | reported | 92.3 mW, 69.6 mW in the SRAMs (estimate, typical-only SRAM views) | 92.4 mW (estimate) | 114.3 mW, 86.5 mW in the SRAMs (estimate) | 141.1 mW, 104.5 mW in the SRAMs (estimate) |
| Static IR drop | at most 3% per rail | 0.81% VDD (5.7 mV), 0.75% VSS | 0.82% VDD (5.7 mV), 0.76% VSS | 1.00% VDD (7.0 mV), 0.92% VSS | 0.79% VDD (5.5 mV), 0.62% VSS |
| Routing | no violation, no open or short | 0 router violations, routing check passes | the same | the same | 0 router violations, routing check passes |
| LVS | clean | passes | passes | passes | passes |
| DRC | no class beyond a stock block's | passes | passes | passes | passes |
| Scan shift, every chain | passes | 12 chains, 6,868 flops, pass | the same | 12 chains, 6,868 flops, pass | 12 chains, 9,721 flops, pass |
| Four-state reset, RTL and final netlist | no control output X | pass | pass, patched RTL | pass, patched RTL | pass, patched RTL |
| Outline | fixed at RTL freeze | die 36,114 um2, 55.3% utilization | unchanged, 55.3% | release 1.0's, 55.2% | die 53,153 um2 (its own), 55.7% utilization |
| Cells | at most 42,000 | 20,752 synthesized, 27,152 placed | 20,715 synthesized, 27,222 placed | 20,715 synthesized, 26,928 placed | 29,883 synthesized, 41,914 in the routed block (ceiling 60,000) |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 90% | 90%, 85% (at 0.8 ns) | 90%, 95% |
| Coverage | 90% of lines and branches | 100% of lines and branches | 100% | 100% | 100% |
| ECO size (the change's own goals) | at most 160 added, 126 removed, 580 nets rerouted | - | 145, 75, 479 | - (a new implementation; ports, pins, pin order and outline frozen to 1.0's) | - (a new implementation) |

Clock figures are the clock report's (`scripts/clock_report.tcl`,
extracted, committed as `runs/clock_report.txt` for 1.0,
`runs/clock_report_1_1.txt` for 1.1, `runs/clock_report_2_0.txt` for 2.0
and `runs/clock_report_3_0.txt` for 3.0); the command gives 37.9 ps of
skew for 1.0 and 1.1, 47.8 ps for 2.0 and 58.6 ps for 3.0. Runs are listed in [runs/runs.rst](runs/runs.rst).

## Closed and open

Closed, for releases 1.0 to 2.0 where an item names no release:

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
  the RTL of 1.0, of the ECO and of the derivative (all three lanes, and a
  copy with lane 2's stage 5 gate held open must fail). It catches the five mutants that survive
  sign-off's pin-level bench (`doc/testbench.rst`); the command's mutant
  rates stay at 90% and 90%.
- Hold in both modes at SS and FF, through global-route repair and the ECO
  stage on the routed block (`flow/11_eco.tcl`), which times both modes on
  extracted parasitics, repairs when anything is under its 5 ps hold margin
  and routes incrementally, falling back to a full route if that stalls.
- Reset removal, grid, power, IR drop, parasitics and electrical checks.
- Flow: stages rerun on a change of their own files or settings only; the
  outline is fixed and checked; detailed routing converges in about 20
  minutes.
- Hand-off views from `make views`, each read back by its consumer. On F8's
  database every view was written and read back, and the shipped SDC gave
  the project constraints' worst setup and hold within 0.002 ps in both
  modes at SS and FF.
- Release 1.1, the MTU tag ECO (`eco/mtu_tags/`, `runs/eco_mtu_tags.rst`):
  patches of the RTL, model and bench applied to a copy, the 1.0 synthesis
  of that copy, and scripts on the routed 1.0 database that copy the two
  changed registers' cones in, remove the 75 gates left dead, place the 145
  new ones with every other cell locked and route incrementally in one
  attempt. Its bench has a twelfth run for the new rule. The DRT-1231 stop
  of every 1.0 ECO route was a kept wire cut on a worker's edge inside its
  own pin; the ECO script joins such wires, and the ECO routed without it.
- Views of 1.1, written by the step that `make views` runs on E2's
  database: every view read back, the pin order and the LEF equal to 1.0's,
  the shipped SDC within 0.001 ps of the project's constraints.
- Release 2.0, the 1.25 GHz grade (`grades/1250mhz/`,
  `runs/grade_1250mhz.rst`): the grade's section of the specification and
  its review (`doc/design_review.rst`, fourth section), the constraints
  taking the core period from the flow's settings with the port budgets as
  shares of it, and one full pass from synthesis with the 1.0 flow that
  signed off without an RTL change. Its ECO stage judges and repairs hold on
  the extraction of the routed block and joins kept wires cut inside their
  own pins, the two weaknesses that the 1.0 stage keeps. `make` still
  rebuilds release 1.0 bit for bit: run V1 rebuilt it through global route
  with the new constraints, and run F13, from a clean checkout of
  `c1c53d0`, through `6_final.odb`. F14 rebuilds and signs off all three
  releases from a clean checkout (`runs/release_2_0.rst`).
- Views of 2.0 from H1's database (`make views_1250mhz`): every view read
  back, the pin order equal to `views/pin_order.csv`, the LEF equal to 1.0's
  and 1.1's but for its comment line, Liberty at SS and FF at 0.8 ns, and
  the shipped SDC within 0.001 ps of the project's constraints in both modes
  at SS and FF.

- Release 3.0's plan: the specification's section on the derivative (ports
  and pin order by lane, registers at three copies, scan, floorplan with
  every macro's place, budgets, clocking, power, flow) and its review
  (`doc/design_review.rst`, fifth section), written before its first
  placement and corrected from the review. Its floorplan check holds every
  macro's place and is seen to reject a macro moved by 1 um and the database
  read as two lanes.
- The testbench takes its lane count from the model package and checks
  every lane and copy. At three lanes sign-off's bench, coverage (100%) and
  mutants (90% and 95%) pass, and releases 1.0, 1.1 and 2.0 keep every check
  and their mutant rates with it, gatesim included. Mutant 105 of the
  grade's draw is caught by the error capture bench (`tests/error_capture/`,
  `make error_capture`), which checks that the fabric's copy of the capture
  word loads only while its synchronized valid is high and rejects the
  faulty copy on the RTL of the grade and of the derivative. Sign-off does
  not run that bench, so the grade's control rate stays at 85%.
- The ECO stage judges slew on the extraction where `ECO_SLEW_ON_EXTRACTION`
  is 1, which only the derivative sets, before the first route and in every
  hold round. In T12 the second round buffered the two clock gate enables
  that the first round's route had put over their limit.
- Release 3.0's clock tree: the ECO stage balances the regions again on the
  extraction of the routed block (`ECO_CLOCK_BALANCE`), and the clock
  report passes at 281.7 to 344.1 ps at SS with 62.4 ps of skew (runs T11-E
  and T12). Hold is repaired on the extraction in up to three rounds
  (`ECO_HOLD_ROUNDS`) and met at +4.8 ps at FF. Release 3.0 gave SIGNOFF
  PASS in T12's record run, which wrote its rows in `runs/signoff.csv`.
- Survivor 26 of the derivative's draw (`a2_vlan_read` of lane 2 without
  its reset) is proved equivalent under the specified reset by k-induction
  on a miter of the lane, and the same miter fails on `readback_taken` with
  a one-edge reset (`make mutant_26`, `doc/testbench.rst`).
- Run F16: `make -j2 signoff NUM_THREADS=8` in a fresh clone of `ad7dbba`
  with an empty build folder gave SIGNOFF PASS for all four configurations,
  with the clock report and every project check passing, 1.0 to 2.0 equal
  to F14's databases and 3.0 equal to T12's (`runs/release_3_0.rst`). Run
  F15, the same at `8a4623d`, had rebuilt the three releases only.
- CI: `.ci/run` with an empty HOME passed in a fresh clone of `3796857` in
  1,051 s (17.5 minutes, run B6), with T9's tree stage running beside it,
  and in a fresh clone of `cd40a82` in 987 s (16.5 minutes, run B7). Later
  commits change the ECO stage, the sign-off targets and `make mutant_26`,
  which CI does not run. Run B8, the same in a fresh clone of `8d13917`,
  passed in 1,124 s (18.7 minutes) on an otherwise idle machine, and run
  B9 at `38062cd`, which adds the gating bench at three lanes, in 1,054 s
  (17.6 minutes).
- The release run of 3.0, `signoff run signoff/eif_lanes3.toml --release`
  on F16's database, gave SIGNOFF PASS with 29 checks (run F16-R).

Open:

- The derivative's ECO stage takes about 2 hours (7,129 s in F16), since
  each of its four detailed routes runs the router's first passes over the
  whole block however few nets changed.
- The formal check of survivor 26 leaves out the first edge after power-up
  and assumes both copies of the lane start in the same state; it runs in
  `make lanes3_signoff`, not in CI.
- The worst setup path of 3.0 (lane 1's VLAN read-back into the read
  register) gained 29 ps from T9 to T12, and the cause was not traced.
- Some flow scripts repeat code: the routing-layer setup of
  `flow/7_cts.tcl` in `flow/eco_clock.tcl`, the wire handling of
  `flow/11_eco.tcl` in `flow/eco_wires.tcl`, and the pin query of
  `flow/4_pins.tcl` in `flow/views_pins.tcl`. The stages rerun when their
  scripts change, so sharing that code would rebuild every release and need
  another clean-checkout run to show equal databases, and it was left as is.

- With its release settings, the ECO stage (`flow/11_eco.tcl`) repairs
  hold on placement estimates after its slew repair. In a trial of the 1.1
  ECO it timed hold at -23.1 ps at FF and found nothing to repair. 1.1
  therefore judges hold on the extraction in a stage of its own
  (`eco/mtu_tags/hold.tcl`), and the 2.0 grade in the same stage with
  `ECO_HOLD_ON_EXTRACTION=1`. Releases 1.0 and 1.1 keep the stage as they
  signed off, so they keep the weakness.
- With the same settings the stage still routes the scan enable net of 1.0
  again once when it repairs (DRT-1231, about 8 minutes), since only the
  1.1 ECO's scripts and the grade (`ECO_JOIN_CUT_WIRES=1`) join such wires.
- The ECO stage's first round routes only the nets that keep their guides
  or lose their wire on a database with guides. On a database written by an
  earlier ECO, which keeps guides on few nets, a trial at 0.8 ns on 1.1's
  routed block left 6 nets without a wire. The route stage's databases,
  which 1.0 and 2.0 start from, have guides on every net, and the grade's
  hold round routes every net globally, so no release is affected, and the
  sign-off routing check finds no open.
- The grade's ECO stage repairs slew in its first round on placement
  estimates, which in H1 found 5 nets over their limit that the extraction
  does not have. That cost one route of 23 nets (14 minutes) and no slack.
- At 0.8 ns sign-off's mutants catch 85% of the control draw, against 90%
  for 1.1 at 1.0 ns. Besides the five gating mutants that `tests/gating/`
  catches, mutant 105 survives sign-off's bench at 0.8 ns. The error capture
  bench catches it, but sign-off does not run that bench.
- The slowest input slew of 1.1 is at a new cone gate, 293 ps against the
  320 ps limit at SS, on the long net from lane 1's length register.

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
| `make views` | the hand-off views of release 1.1 in `build/views/`, each read back (`make views_1_0` for 1.0, `make views_only` without rebuilding) |
| `make clock_report` | insertion delay, skew and slew at every flop and SRAM clock pin; fails on a missed target |
| `make checks` | the project's own checks: hold-buffer share, Vt mix, utilization, scan shift, four-state reset |
| `make eco_mtu_tags` | release 1.1: the ECO's patched copy, its synthesis and the ECO stages on 1.0's routed database (`build/eif_mtu_tags/`) |
| `make eco_mtu_tags_signoff` | the ECO, `signoff run signoff/eif_mtu_tags.toml`, its clock report and the project's checks |
| `make gating` | the clock gating bench on the RTL of 1.0, of the ECO and of the derivative (`make gating_mutants` on five faulty copies) |
| `make ci` | the test command (below) |
| `make grade_1250mhz` | release 2.0, the 1.25 GHz grade, from synthesis to GDS in `build/eif_1250mhz/` (`make grade_1250mhz_place` through placement) |
| `make grade_1250mhz_signoff` | the grade, `signoff run signoff/eif_1250mhz.toml`, its clock report and the project's checks |
| `make views_1250mhz` | the hand-off views of release 2.0 in `build/views_1250mhz/`, each read back |
| `make signoff` | release 1.0 to GDS and `signoff run signoff/eif.toml`, the ECO and its sign-off, the grade and its sign-off, and the derivative and its sign-off, each with the clock report and the project's checks (`make -j2 signoff` builds the derivative beside the three releases) |
| `make lanes3` | release 3.0, the three-lane derivative, from synthesis to GDS in `build/eif_lanes3/` (`make lanes3_place` through placement) |
| `make lanes3_signoff` | the derivative, `signoff run signoff/eif_lanes3.toml`, its clock report, the project's checks and `make mutant_26` |
| `make mutant_26` | the formal check that survivor 26 of the derivative's draw is equivalent under the specified reset and differs after a one-edge reset (`tests/mutant_26/`, about 6 minutes) |
| `make views_lanes3` | the hand-off views of release 3.0 in `build/views_lanes3/`, each read back |
| `make error_capture` | the error capture bench on the RTL of the grade and of the derivative (`make error_capture_mutants` on the faulty copy of mutant 105) |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
--only lock,design,bench` on release 1.0, on the ECO's patched copy, on the
grade and on the derivative, with mutants and coverage on 1.0 and on the
grade, whose RTL and bench are the ECO's; the clock gating and error capture
benches and their faulty copies; `signoff run --early` on the synthesized
netlists of 1.0 and of the grade; and, beside those, the derivative's flow
through placement, the floorplan and scan check with its bad-input cases,
and `signoff run --early` on the derivative's placed database. Every release
shares the flow scripts, so only the derivative is placed in CI. The grade's
placement, which CI ran before, is trimmed for that reason: its floorplan is
release 1.0's, which `make signoff` rebuilds and holds byte for byte, and
its constraints are still checked before routing on its synthesized
netlist. `build/` may be a link to a cache folder and is not committed. A
stage reruns when the content of its input files or its own settings change.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `sram/` | overwrite models of the three SRAM macros |
| `model/`, `tb/` | reference model, testbench and the pending list |
| `constraints/` | SDC for the functional and shift modes, and the flow's own |
| `flow/` | one Tcl script per stage, settings and make fragments |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of 1.0, 1.1, 2.0 and 3.0, and locked limits |
| `eco/` | the ECOs on the released database: patches, scripts, make fragment |
| `grades/` | the 1.25 GHz grade: its design description and make fragment |
| `derivatives/` | the three-lane derivative: its patches, design description and make fragment |
| `doc/` | specification, interface, design review, testbench, integration notes |
| `runs/` | run table, run records, layout pictures |
| `views/` | the committed pin orders of the two-lane and three-lane outlines |
| `tests/` | inputs and demonstrations for the project's own checks |
