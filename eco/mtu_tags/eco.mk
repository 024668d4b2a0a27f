# Release 1.1: the MTU tag ECO on the routed 1.0 block, included by the Makefile
#   make eco_mtu_tags | eco_mtu_tags_signoff | views

ECO_NAME := mtu_tags
ECO_DIR := eco/$(ECO_NAME)
ECO_RESULTS := build/eif_$(ECO_NAME)
ECO_SOURCES := $(ECO_RESULTS)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
# The changed registers, by name in both netlists
export ECO_REGISTERS := *.u_lane.out_mtu_exceeded
ECO_ENV := RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_RESULTS)/reports
ECO_BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')

.PHONY: eco_sources eco_synth eco_cones eco_patch eco_hold eco_repair eco_finish eco_mtu_tags eco_mtu_tags_signoff views_1_0

# Patched copy of the RTL, model and bench
eco_sources:
	@$(ECO_ENV) $(STAGE) 0_sources $(ECO_SOURCES)/rtl/eif_lane.sv $(ECO_PATCHES) $(RTL_FILES) $(ECO_BENCH_FILES) -- \
	  bash -c 'rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl model tb $(ECO_SOURCES) \
	    && for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --quiet < $$patch || exit 1; done'

# The 1.0 synthesis script and settings on the patched RTL
eco_synth: eco_sources libs
	@$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" $(STAGE) 1_synth $(ECO_RESULTS)/1_synth.v $(ECO_RTL_FILES) flow/1_synth.tcl \
	  $(COMMON) $(SYNTH_SETTINGS) -- \
	  yosys -c flow/1_synth.tcl

eco_cones: eco_synth
	@$(ECO_ENV) ECO_NETLIST=$(ECO_RESULTS)/1_synth.v ECO_CONES=$(ECO_RESULTS)/cones.tcl \
	  $(STAGE) 2_cones $(ECO_RESULTS)/cones.tcl $(ECO_RESULTS)/1_synth.v $(ECO_DIR)/cone.tcl $(COMMON) @ECO_REGISTERS -- \
	  $(OPENROAD) $(ECO_DIR)/cone.tcl

# The cones on the routed 1.0 database, placed and routed incrementally,
# then delay buffers where hold on the extraction is under the margin
eco_patch: eco_cones finish
	@$(ECO_ENV) ECO_START_ODB=$(RESULTS_DIR)/6_final.odb ECO_CONES=$(ECO_RESULTS)/cones.tcl \
	  $(STAGE) 9_patch $(ECO_RESULTS)/9_patch.odb $(RESULTS_DIR)/stamps/10_finish $(ECO_RESULTS)/cones.tcl \
	  $(ECO_DIR)/eco.tcl $(ECO_DIR)/route.tcl flow/eco_wires.tcl flow/eco_route.tcl $(BACKEND_COMMON) $(ECO_SETTINGS) -- \
	  $(OPENROAD) $(ECO_DIR)/eco.tcl

eco_hold: eco_patch
	@$(ECO_ENV) $(STAGE) 9_route $(ECO_RESULTS)/9_route.odb $(ECO_RESULTS)/stamps/9_patch $(ECO_DIR)/hold.tcl \
	  $(ECO_DIR)/route.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/eco_extract.tcl constraints/eif_func.sdc \
	  $(BACKEND_COMMON) $(ECO_SETTINGS) -- \
	  $(OPENROAD) $(ECO_DIR)/hold.tcl

# The 1.0 ECO stage, finish and GDS on the patched database
eco_repair: eco_hold
	@$(ECO_ENV) $(STAGE) 9_eco $(ECO_RESULTS)/9_eco.odb $(ECO_RESULTS)/stamps/9_route flow/11_eco.tcl flow/eco_scenes.tcl \
	  flow/eco_wires.tcl flow/eco_route.tcl flow/eco_extract.tcl constraints/eif_func.sdc constraints/eif_shift.sdc \
	  $(BACKEND_COMMON) $(ECO_SETTINGS) @ECO_SLEW_ON_EXTRACTION -- \
	  $(OPENROAD) flow/11_eco.tcl

eco_finish: eco_repair
	@$(ECO_ENV) $(STAGE) 10_finish $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/stamps/9_eco flow/10_finish.tcl \
	  $(BACKEND_SDC) $(BACKEND_COMMON) $(FINISH_SETTINGS) -- \
	  $(OPENROAD) flow/10_finish.tcl

eco_mtu_tags: eco_finish
	@$(ECO_ENV) $(STAGE) 11_gds $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/stamps/10_finish flow/stream_gds.py @DESIGN -- \
	  klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_RESULTS)/6_final.def \
	  -rd gds_file=$(ECO_RESULTS)/6_final.gds -rd top=$(DESIGN)

# Sign-off of the ECO, its clock report and the project's checks
eco_mtu_tags_signoff: eco_mtu_tags
	@status=0; \
	signoff run signoff/eif_$(ECO_NAME).toml -j $(NUM_THREADS) || status=1; \
	$(MAKE) clock_report CLOCK_ODB=$(ECO_RESULTS)/6_final.odb REPORTS_DIR=$(ECO_RESULTS)/reports || status=1; \
	$(MAKE) checks CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_DIR=build/checks_$(ECO_NAME) \
	  CHECK_RTL="$(ECO_RTL_FILES)" || status=1; \
	exit $$status
