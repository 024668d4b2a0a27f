# eif implementation flow
#   make synth | scan | floorplan | pins | pdn | place     (LANES=3, NUM_THREADS=8)

include flow/settings.mk

SHELL := /bin/bash
export FLOW_DIR := $(CURDIR)/flow
# The 1.25 GHz grade and the three-lane derivative build the shared RTL from
# their own copies, with their own patches
ifeq ($(SPEED_GRADE),1250mhz)
DESIGN_JSON := grades/1250mhz/design.json
else ifeq ($(LANES),3)
DESIGN_JSON := derivatives/lanes3/design.json
else
DESIGN_JSON := design.json
endif
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Two lanes build in build/eif, which sign-off reads; other counts and the
# faster grade beside it.
ifeq ($(SPEED_GRADE),1250mhz)
RESULTS_DIR ?= build/eif_1250mhz
else ifeq ($(LANES),2)
RESULTS_DIR ?= build/eif
else
RESULTS_DIR ?= build/eif_lanes$(LANES)
endif
export RESULTS_DIR
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LIB_COPY_DIR := build/asap7_lib

export NETLIST := $(RESULTS_DIR)/1_synth.v

STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
# Each stage's stamp covers its scripts and the settings that it reads (@NAME).
# Scan swap reads the netlist's content, so a synthesis that gives the same
# netlist reruns nothing after it.
COMMON := flow/platform.tcl $(STAGE) @PLATFORM_DIR @SYNTH_VT
SYNTH_SETTINGS := @DESIGN @LANES @CLOCK_PERIOD_PS @DONT_USE_CELLS @ABC_DONT_USE
FLOORPLAN_SETTINGS := @LANES @CORE_WIDTH_UM @CORE_HEIGHT_UM @CORE_MARGIN_UM @PIN_CHANNEL_UM @MACRO_HALO_UM \
  @TAP_CELL @TAP_DISTANCE_UM
PINS_SETTINGS := @LANES @MACRO_HALO_UM @PIN_LAYER_HORIZONTAL @PIN_LAYER_VERTICAL
PDN_SETTINGS := @MACRO_HALO_UM
PLACE_SETTINGS := @CLOCK_PERIOD_PS @DONT_USE_CELLS @FLOW_SDC @MIN_ROUTING_LAYER @MAX_ROUTING_LAYER @PLACE_DENSITY \
  @REPAIR_SLEW_MARGIN_PCT @SETUP_SLACK_MARGIN_PS @SCAN_CHAINS_CORE @SCAN_CHAIN_FABRIC

.PHONY: all libs synth scan floorplan pins pdn place check early image clean_results

all: place

# Run-time copies of the kit's Liberty, unpacked for Yosys and OpenSTA
libs:
	@mkdir -p $(LIB_COPY_DIR)
	@for vt in $(SYNTH_VT); do \
	  for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_$${vt}_{SS,FF,TT}_*.lib*; do \
	    name=$$(basename $${file%.gz}); \
	    [[ -f $(LIB_COPY_DIR)/$$name ]] || { [[ $$file == *.gz ]] && zcat $$file >$(LIB_COPY_DIR)/$$name || cp $$file $(LIB_COPY_DIR)/$$name; }; \
	  done; \
	done

synth: libs $(if $(filter 1250mhz,$(SPEED_GRADE)),grade_sources) $(if $(filter 3,$(LANES)),lanes3_sources)
	@$(STAGE) 1_synth $(RESULTS_DIR)/1_synth.v $(RTL_FILES) flow/1_synth.tcl $(COMMON) $(SYNTH_SETTINGS) @RTL_FILES -- \
	  yosys -c flow/1_synth.tcl

scan: synth
	@$(STAGE) 2_scan_swap $(RESULTS_DIR)/2_scan_swap.odb $(NETLIST) flow/2_scan_swap.tcl $(COMMON) @DESIGN -- \
	  $(OPENROAD) flow/2_scan_swap.tcl

floorplan: scan
	@$(STAGE) 3_floorplan $(RESULTS_DIR)/3_floorplan.odb $(RESULTS_DIR)/stamps/2_scan_swap flow/3_floorplan.tcl $(COMMON) $(FLOORPLAN_SETTINGS) -- \
	  $(OPENROAD) flow/3_floorplan.tcl

pins: floorplan
	@$(STAGE) 4_pins $(RESULTS_DIR)/4_pins.odb $(RESULTS_DIR)/stamps/3_floorplan flow/4_pins.tcl $(COMMON) $(PINS_SETTINGS) -- \
	  $(OPENROAD) flow/4_pins.tcl

pdn: pins
	@$(STAGE) 5_pdn $(RESULTS_DIR)/5_pdn.odb $(RESULTS_DIR)/stamps/4_pins flow/5_pdn.tcl $(COMMON) $(PDN_SETTINGS) -- \
	  $(OPENROAD) flow/5_pdn.tcl

place: pdn
	@$(STAGE) 6_place $(RESULTS_DIR)/6_place.odb $(RESULTS_DIR)/stamps/5_pdn flow/6_place.tcl flow/scan_stitch.tcl \
	  constraints/eif_flow.sdc constraints/eif_func.sdc $(COMMON) $(PLACE_SETTINGS) -- \
	  $(OPENROAD) flow/6_place.tcl

include flow/backend.mk
include flow/checks.mk
include grades/1250mhz/grade.mk
include derivatives/lanes3/lanes3.mk

# Floorplan and scan targets on the placed database
check:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(RESULTS_DIR)/6_place.odb

# Picture of the placed block
# Layout picture of a stage's database: make image IMAGE_STAGE=6_final
IMAGE_STAGE ?= 6_place
image:
	openroad -no_init -no_splash -exit -python flow/layout_picture.py $(RESULTS_DIR)/$(IMAGE_STAGE).odb \
	  $(RESULTS_DIR)/$(IMAGE_STAGE).png

# Constraints and taps before routing
early:
	signoff run signoff/eif.toml --early $(RESULTS_DIR)/6_place.odb --out build/flow-dev/early

clean_results:
	rm -rf $(RESULTS_DIR)/stamps

# Placed timing in functional mode, by endpoint group
placed_timing:
	$(OPENROAD) flow/report_placed.tcl > $(REPORTS_DIR)/6_place_func.txt

# Checks that the floorplan check rejects a bad input: a two-lane database
# read as three lanes, or held to another outline, must fail
check_fail:
	@if LANES=3 openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(RESULTS_DIR)/6_place.odb \
	    > $(REPORTS_DIR)/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed a database of the wrong lane count"; exit 1; \
	else \
	  echo "check_floorplan rejected a database of the wrong lane count, as it must"; \
	fi
	@if CORE_WIDTH_UM=235.008 openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(RESULTS_DIR)/6_place.odb \
	    > $(REPORTS_DIR)/check_floorplan_outline.txt 2>&1; then \
	  echo "check_floorplan passed a database against another outline"; exit 1; \
	elif ! grep -q "FAIL outline: core" $(REPORTS_DIR)/check_floorplan_outline.txt; then \
	  echo "check_floorplan failed against another outline, but not on the outline"; exit 1; \
	else \
	  echo "check_floorplan rejected a database against another outline, as it must"; \
	fi

# The three-lane floorplan check rejects its own database read as two lanes
# and with one macro moved by a micron
check_fail_lanes3:
	@if LANES=2 openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(RESULTS_DIR)/6_place.odb \
	    > $(REPORTS_DIR)/check_floorplan_lanes.txt 2>&1; then \
	  echo "check_floorplan passed a three-lane database read as two lanes"; exit 1; \
	else \
	  echo "check_floorplan rejected a three-lane database read as two lanes, as it must"; \
	fi
	@MOVE_ODB=$(RESULTS_DIR)/6_place.odb MOVED_ODB=$(RESULTS_DIR)/check_moved.odb \
	  openroad -no_init -no_splash -exit tests/cases/move_macro.tcl > $(REPORTS_DIR)/check_moved.log 2>&1
	@if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(RESULTS_DIR)/check_moved.odb \
	    > $(REPORTS_DIR)/check_floorplan_moved.txt 2>&1; then \
	  echo "check_floorplan passed a database with a macro off its place"; exit 1; \
	elif ! grep -q "the floorplan places it at" $(REPORTS_DIR)/check_floorplan_moved.txt; then \
	  echo "check_floorplan failed the moved macro, but not on its place"; exit 1; \
	else \
	  echo "check_floorplan rejected a database with a macro off its place, as it must"; \
	fi

# Clock gating edge counts on the RTL, and the same bench against faulty
# copies of it, each of which must fail. The derivative's copy with lane 2's
# stage 5 gate held open must fail on that group, so lane 2 is seen counted.
gating: lanes3_sources
	tests/gating/run.sh -w build/gating/rtl
	tests/gating/run.sh -r $(LANES3_SOURCES)/rtl -w build/gating/rtl_lanes3
	@rm -rf build/gating/lane2_bad && mkdir -p build/gating/lane2_bad && cp -r $(LANES3_SOURCES)/rtl $(LANES3_SOURCES)/model build/gating/lane2_bad \
	  && patch -p1 -d build/gating/lane2_bad --quiet < tests/cases/gating_lane2_stage5_on.patch
	@if tests/gating/run.sh -r build/gating/lane2_bad/rtl -w build/gating/lane2_bad/build > build/gating/lane2_bad/run.log 2>&1; then \
	  echo "gating: the bench passed the derivative with lane 2's stage 5 gate held open"; exit 1; \
	elif grep -q "^GATING FAIL .*lanes\[2\]\.u_lane\.stage_clk\[5\]" build/gating/lane2_bad/run.log; then \
	  grep -m1 "^GATING FAIL" build/gating/lane2_bad/run.log; \
	  echo "gating: the bench failed lane 2's stage 5 gate held open, as it must"; \
	else \
	  tail -5 build/gating/lane2_bad/run.log; echo "gating: the faulty derivative failed, but not on lane 2's stage 5 group"; exit 1; \
	fi

gating_mutants:
	tests/gating/mutants.sh build/gating/mutants

# Load rule of the fabric's copy of the error capture word, on the RTL
# at the grade's 0.8 ns and on the three-lane derivative, and the same bench
# against faulty copies of each, which must fail
ERROR_CAPTURE_WORK ?= build/error_capture

error_capture: grade_sources lanes3_sources
	tests/error_capture/run.sh -s $(GRADE_SOURCES) -p 0.8 -w $(ERROR_CAPTURE_WORK)/rtl_1250mhz
	tests/error_capture/run.sh -s $(LANES3_SOURCES) -w $(ERROR_CAPTURE_WORK)/rtl_lanes3

error_capture_mutants: grade_sources lanes3_sources
	tests/error_capture/mutants.sh -s $(GRADE_SOURCES) -p 0.8 -w $(ERROR_CAPTURE_WORK)/mutants_1250mhz
	tests/error_capture/mutants.sh -s $(LANES3_SOURCES) -w $(ERROR_CAPTURE_WORK)/mutants_lanes3

# Continuous integration: lock, RTL and bench of release 1.3, of the 1.25 GHz
# grade and of the three-lane derivative, with mutants and coverage of 1.3
# and of the grade; the clock gating and error capture benches and their
# faulty copies; the constraints before routing on the synthesized netlists
# of 1.3 and of the grade; and the derivative's flow through placement with
# the floorplan and scan check and the constraints on its placed database.
# Every release shares the flow scripts, so only the derivative is placed
# here, beside the function checks.
CI_JOBS ?= 7
ci: libs
	@status=0; \
	$(MAKE) --no-print-directory ci_function > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci_flow || status=1; \
	wait $$function || status=1; \
	cat build/ci_function.log; \
	exit $$status

ci_function:
	signoff run signoff/eif.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/ci
	$(MAKE) grade_sources
	signoff run signoff/eif_1250mhz.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	  --out build/signoff/ci-1250mhz
	$(MAKE) lanes3_sources
	signoff run signoff/eif_lanes3.toml --only lock,design,bench -j $(CI_JOBS) --out build/signoff/ci-lanes3
	$(MAKE) gating
	$(MAKE) gating_mutants
	$(MAKE) error_capture
	$(MAKE) error_capture_mutants
	$(MAKE) synth
	signoff run signoff/eif.toml --early $(RESULTS_DIR)/1_synth.v -j $(CI_JOBS) --out build/signoff/ci-early
	$(GRADE_MAKE) synth
	signoff run signoff/eif_1250mhz.toml --early $(GRADE_RESULTS)/1_synth.v -j $(CI_JOBS) \
	  --out build/signoff/ci-early-1250mhz

ci_flow:
	$(MAKE) lanes3_place
	$(LANES3_MAKE) check
	$(LANES3_MAKE) check_fail_lanes3
	signoff run signoff/eif_lanes3.toml --early $(LANES3_RESULTS)/6_place.odb -j $(CI_JOBS) \
	  --out build/signoff/ci-early-lanes3

# Sign-off: release 1.3 to GDS with the signoff command and the project's own
# checks, then the same for the 1.25 GHz grade; beside them the three-lane
# derivative, whose build is the longest. Every part runs, and each target
# fails if any of its parts fails. With make -j2 the derivative is built
# beside the two other releases.
signoff: signoff_releases signoff_new

signoff_new: lanes3
	@$(MAKE) --no-print-directory lanes3_signoff

signoff_releases: gds
	@status=0; \
	signoff run signoff/eif.toml -j $(NUM_THREADS) || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) --no-print-directory grade_1250mhz_signoff || status=1; \
	exit $$status

.PHONY: ci ci_function ci_flow check_fail check_fail_lanes3 signoff signoff_releases signoff_new placed_timing gating gating_mutants error_capture error_capture_mutants

include flow/views.mk

# Hold at the fast corner to the SRAM write data pins of a stage's database
REPORT_STAGE ?= 7_cts
wd_hold:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) flow/report_wd_hold.tcl > $(REPORTS_DIR)/$(REPORT_STAGE)_wd_hold.txt

.PHONY: wd_hold
