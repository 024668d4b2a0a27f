# Release 3.2: the three-lane derivative of release 1.3, included by the Makefile
#   make lanes3 | lanes3_place | lanes3_signoff | views_lanes3 | mutant_26

LANES3_DIR := derivatives/lanes3
LANES3_RESULTS := build/eif_lanes3
LANES3_SOURCES := $(LANES3_RESULTS)/src
# The derivative's own patches on the shared RTL, model and bench
LANES3_PATCHES := $(sort $(wildcard $(LANES3_DIR)/*.patch))
LANES3_MAKE := $(MAKE) --no-print-directory LANES=3 SPEED_GRADE=1000mhz RESULTS_DIR=$(LANES3_RESULTS)

.PHONY: lanes3_sources lanes3 lanes3_place lanes3_signoff views_lanes3 mutant_26

# Patched copy of the RTL, model and bench
lanes3_sources:
	@RESULTS_DIR=$(LANES3_RESULTS) REPORTS_DIR=$(LANES3_RESULTS)/reports \
	  $(STAGE) 0_sources $(LANES3_SOURCES)/rtl/eif_lane.sv $(LANES3_PATCHES) $(BASE_RTL_FILES) $(BASE_BENCH_FILES) -- \
	  bash -c 'rm -rf $(LANES3_SOURCES) && mkdir -p $(LANES3_SOURCES) && cp -r rtl model tb $(LANES3_SOURCES) \
	    && for patch in $(LANES3_PATCHES); do patch -d $(LANES3_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done'

# The Liberty copies are made here first, so that the derivative built beside
# another release never reads one that the other is writing
lanes3_place: libs
	@$(LANES3_MAKE) place

lanes3: libs
	@$(LANES3_MAKE) gds

# Sign-off of the derivative, its clock report and the project's checks
lanes3_signoff: lanes3
	@status=0; \
	signoff run signoff/eif_lanes3.toml -j $(NUM_THREADS) || status=1; \
	$(LANES3_MAKE) clock_report || status=1; \
	$(LANES3_MAKE) checks CHECK_ODB=$(LANES3_RESULTS)/6_final.odb CHECK_DIR=build/checks_lanes3 \
	  CHECK_RTL="$(addprefix $(LANES3_SOURCES)/,$(BASE_RTL_FILES))" || status=1; \
	$(MAKE) --no-print-directory mutant_26 || status=1; \
	exit $$status

# Survivor 26 of the derivative's draw proved equivalent under the
# specification's reset, and shown to differ after a one-edge reset
mutant_26: lanes3_sources
	tests/mutant_26/run.sh -s $(LANES3_SOURCES) -w build/mutant_26

# Views of the derivative's routed database
views_lanes3: lanes3
	@$(LANES3_MAKE) views_only VIEWS_DIR=build/views_lanes3
