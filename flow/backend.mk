# eif back end: clock tree, routing, fill and GDS, included by the Makefile
#   make cts | groute | route | finish | gds | clock_report

# Clock tree
# Tree cells are SLVT, which took 40 ps off the insertion delay of an LVT
# tree with the same structure. Delay buffers stay LVT.
# Trunk buffers every step along the west end and then east to the root
export CTS_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_STEP_UM ?= 65
export CTS_TRUNK_WEST_UM ?= 4
export CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_SL
# Leaf drivers: clock gate copies and leaf buffers for at most this many
# registers within this half-perimeter, each at the middle of its group's
# bounding box, and a buffer at each SRAM clock pin. The global router keeps
# leaf nets on the signal layers, and they are routed on M2 and M3 (46 and
# 36 ohm/um). A leaf of 24 registers on 62 um of such wire gave 63.9 ps of
# clock slew at TT in run F6, so leaves are kept to 16 registers in 36 um.
export CTS_GATE_CELL ?= ICGx5_ASAP7_75t_SL
export CTS_LEAF_BUFFER ?= BUFx4f_ASAP7_75t_SL
export CTS_LEAF_FANOUT ?= 16
export CTS_LEAF_DIAMETER_UM ?= 36
# After legalization, a leaf driver with a sink farther than this splits
export CTS_LEAF_REACH_UM ?= 22
# Levels between the root and the leaf drivers; the first groups its inputs
# within this half-perimeter, each level above within twice the one below
export CTS_LEVEL_DIAMETER_UM ?= 100
export CTS_LEVEL_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_LEVEL_FANOUT ?= 12
export CTS_UPPER_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CTS_UPPER_FANOUT ?= 4
# Delay buffers that balance the branches, and the delay that one adds. The
# derivative counts one at its delay at SS, since at 22 ps, its delay at TT,
# a branch padded by two ended 20 ps after the latest unpadded one on global
# routes.
export CTS_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
ifeq ($(LANES),3)
export CTS_DELAY_STEP_PS = 33
else
export CTS_DELAY_STEP_PS = 22
endif
# Regions: with a fanout above 0, the level-1 buffers of core_clk are grouped
# into regions of that fanout within the diameter, each fed along a shortest
# path from the clock pin by a spine of trunk buffers, and early regions get
# delay buffers counted at their delay at SS. The two-lane releases build
# the balanced tree to a root at the centroid.
ifeq ($(LANES),3)
export CTS_REGION_FANOUT = 12
export CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
else
export CTS_REGION_FANOUT = 0
export CTS_SRAM_BUFFER = BUFx4f_ASAP7_75t_SL
endif
export CTS_REGION_DIAMETER_UM = 120
export CTS_REGION_DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
export CTS_REGION_DELAY_STEP_PS = 20
# Removal margin at the reset synchronizer's asynchronous pins, for the change
# from placement estimates to extraction
export RESET_REMOVAL_MARGIN_PS ?= 30
# Hold repair may add buffers up to this share of the instances in each
# stage. The specification's bar is 10% of standard-cell area, which the hold
# buffer share script checks; at a tenth of the instances the balanced tree's
# first repair stopped with 5% of area in 3,028 buffers and endpoints left
# within the margin.
export HOLD_BUFFER_MAX_PCT ?= 15

# Global route
export MIN_CLOCK_ROUTING_LAYER ?= M4
export GRT_LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.1 M7 0.1
export GRT_REPAIR_HOLD ?= 1

# ECO on the routed database, with sign-off's constraints and extracted
# parasitics: hold repair keeps this margin. From global route to extraction
# the block lost up to 23 ps of hold (run F5), and the stage's own timing can
# differ from sign-off's by a few ps.
export ECO_HOLD_MARGIN_PS ?= 5
# 0 only times and reports, and passes the routed database on unchanged
export ECO_REPAIR ?= 1
# The two-lane releases repair hold on the extraction of their routed block
# and join kept wires cut inside their own pins before each route. The
# three-lane derivative does the same and judges slew on the extraction too.
# It also balances its clock regions on the extraction before the first
# route (flow/eco_clock.tcl) and repairs hold, and slew on the extraction, in
# up to three rounds. They are set here and not taken from the environment,
# so that a release's make run below another's never inherits its values.
ifeq ($(LANES),3)
export ECO_HOLD_ON_EXTRACTION = 1
export ECO_JOIN_CUT_WIRES = 1
export ECO_SLEW_ON_EXTRACTION = 1
export ECO_CLOCK_BALANCE = 1
export ECO_HOLD_ROUNDS = 3
else
export ECO_HOLD_ON_EXTRACTION = 1
export ECO_JOIN_CUT_WIRES = 1
export ECO_SLEW_ON_EXTRACTION = 0
export ECO_CLOCK_BALANCE = 0
export ECO_HOLD_ROUNDS = 1
endif

# Detailed route
export DRT_END_ITERATION ?= 64
export NUM_THREADS ?= 8
# Each Vt's own fill, since the placer fills every gap with the implant of
# its neighbours (the taps are RVT)
FILL_MASTERS := FILLER FILLERxp5
export FILL_CELLS ?= $(foreach vt,L SL R,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

BACKEND_COMMON := $(COMMON)
BACKEND_SDC := constraints/eif_flow.sdc constraints/eif_func.sdc
CTS_SETTINGS := @CLOCK_PERIOD_PS @FLOW_SDC @DONT_USE_CELLS @CTS_TRUNK_BUFFER @CTS_TRUNK_STEP_UM @CTS_TRUNK_WEST_UM \
  @CTS_ROOT_BUFFER @CTS_GATE_CELL @CTS_LEAF_BUFFER @CTS_SRAM_BUFFER @CTS_LEAF_FANOUT @CTS_LEAF_DIAMETER_UM @CTS_LEVEL_DIAMETER_UM @CTS_LEAF_REACH_UM \
  @CTS_LEVEL_BUFFER @CTS_LEVEL_FANOUT @CTS_UPPER_BUFFER @CTS_UPPER_FANOUT @CTS_DELAY_BUFFER @CTS_DELAY_STEP_PS @CTS_REGION_FANOUT @CTS_REGION_DIAMETER_UM \
  @CTS_REGION_DELAY_BUFFER @CTS_REGION_DELAY_STEP_PS @MIN_ROUTING_LAYER @MAX_ROUTING_LAYER @MIN_CLOCK_ROUTING_LAYER \
  @GRT_LAYER_ADJUSTMENTS @RESET_REMOVAL_MARGIN_PS \
  @SETUP_SLACK_MARGIN_PS @HOLD_SLACK_MARGIN_PS @HOLD_BUFFER_MAX_PCT
GROUTE_SETTINGS := @CLOCK_PERIOD_PS @FLOW_SDC @DONT_USE_CELLS @MIN_ROUTING_LAYER @MAX_ROUTING_LAYER @MIN_CLOCK_ROUTING_LAYER \
  @GRT_LAYER_ADJUSTMENTS @GRT_REPAIR_HOLD @SETUP_SLACK_MARGIN_PS @GRT_HOLD_MARGIN_PS @HOLD_BUFFER_MAX_PCT @REPAIR_SLEW_MARGIN_PCT
ROUTE_SETTINGS := @MIN_ROUTING_LAYER @MAX_ROUTING_LAYER @MIN_CLOCK_ROUTING_LAYER @DRT_END_ITERATION @NUM_THREADS
ECO_SETTINGS := @CLOCK_PERIOD_PS @DONT_USE_CELLS @MIN_ROUTING_LAYER @MAX_ROUTING_LAYER @MIN_CLOCK_ROUTING_LAYER \
  @GRT_LAYER_ADJUSTMENTS @DRT_END_ITERATION @NUM_THREADS @REPAIR_SLEW_MARGIN_PCT @SETUP_SLACK_MARGIN_PS \
  @ECO_HOLD_MARGIN_PS @ECO_REPAIR @ECO_HOLD_ON_EXTRACTION @ECO_JOIN_CUT_WIRES @HOLD_BUFFER_MAX_PCT
FINISH_SETTINGS := @CLOCK_PERIOD_PS @FLOW_SDC @FILL_CELLS

.PHONY: cts groute route eco finish gds clock_report

cts: place
	@$(STAGE) 7_cts $(RESULTS_DIR)/7_cts.odb $(RESULTS_DIR)/stamps/6_place flow/7_cts.tcl \
	  $(BACKEND_SDC) $(BACKEND_COMMON) $(CTS_SETTINGS) -- \
	  $(OPENROAD) flow/7_cts.tcl

groute: cts
	@$(STAGE) 8_groute $(RESULTS_DIR)/8_groute.odb $(RESULTS_DIR)/stamps/7_cts flow/8_groute.tcl \
	  $(BACKEND_SDC) $(BACKEND_COMMON) $(GROUTE_SETTINGS) -- \
	  $(OPENROAD) flow/8_groute.tcl

route: groute
	@$(STAGE) 9_route $(RESULTS_DIR)/9_route.odb $(RESULTS_DIR)/stamps/8_groute flow/9_droute.tcl \
	  $(BACKEND_COMMON) $(ROUTE_SETTINGS) -- \
	  $(OPENROAD) flow/9_droute.tcl

# ECO on the routed database: extracted timing in both modes, repair and an
# incremental route
eco: route
	@$(STAGE) 9_eco $(RESULTS_DIR)/9_eco.odb $(RESULTS_DIR)/stamps/9_route flow/11_eco.tcl flow/eco_scenes.tcl flow/eco_route.tcl \
	  flow/eco_wires.tcl flow/eco_clock.tcl \
	  flow/eco_extract.tcl constraints/eif_func.sdc constraints/eif_shift.sdc $(BACKEND_COMMON) $(ECO_SETTINGS) @ECO_SLEW_ON_EXTRACTION \
	  @ECO_CLOCK_BALANCE @ECO_HOLD_ROUNDS @CTS_REGION_DELAY_BUFFER -- \
	  $(OPENROAD) flow/11_eco.tcl

finish: eco
	@$(STAGE) 10_finish $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/stamps/9_eco flow/10_finish.tcl \
	  $(BACKEND_SDC) $(BACKEND_COMMON) $(FINISH_SETTINGS) -- \
	  $(OPENROAD) flow/10_finish.tcl

gds: finish
	@$(STAGE) 11_gds $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/stamps/10_finish flow/stream_gds.py \
	  @DESIGN -- \
	  klayout -zz -r flow/stream_gds.py -rd def_file=$(RESULTS_DIR)/6_final.def \
	  -rd gds_file=$(RESULTS_DIR)/6_final.gds -rd top=$(DESIGN)

# Insertion delay and skew at every flop and SRAM clock pin; fails on a missed target
CLOCK_ODB ?= $(RESULTS_DIR)/6_final.odb
clock_report:
	ODB=$(CLOCK_ODB) CLOCK_REPORT=$(REPORTS_DIR)/clock_report.txt \
	  openroad -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/clock_report.tcl
