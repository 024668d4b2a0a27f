# Release 2.2: the 1.25 GHz speed grade of release 1.3, included by the Makefile
#   make grade_1250mhz | grade_1250mhz_place | grade_1250mhz_signoff | views_1250mhz

GRADE_DIR := grades/1250mhz
GRADE_RESULTS := build/eif_1250mhz
GRADE_SOURCES := $(GRADE_RESULTS)/src
# The grade's own patches on the shared RTL, model and bench, if any
GRADE_PATCHES := $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_MAKE := $(MAKE) --no-print-directory SPEED_GRADE=1250mhz RESULTS_DIR=$(GRADE_RESULTS)

.PHONY: grade_sources grade_1250mhz grade_1250mhz_place grade_1250mhz_signoff views_1250mhz

# Patched copy of the RTL, model and bench
grade_sources:
	@RESULTS_DIR=$(GRADE_RESULTS) REPORTS_DIR=$(GRADE_RESULTS)/reports \
	  $(STAGE) 0_sources $(GRADE_SOURCES)/rtl/eif_lane.sv $(GRADE_PATCHES) $(BASE_RTL_FILES) $(BASE_BENCH_FILES) -- \
	  bash -c 'rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES) && cp -r rtl model tb $(GRADE_SOURCES) \
	    && for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SOURCES) -p1 --quiet < $$patch || exit 1; done'

# The Liberty copies are made here first, so that a grade built beside
# release 1.3 (make -j2) never reads one that the other is writing
grade_1250mhz_place: libs
	@$(GRADE_MAKE) place

grade_1250mhz: libs
	@$(GRADE_MAKE) gds

# Sign-off of the grade, its clock report and the project's checks. The
# frozen check compares it with release 1.3's routed database.
grade_1250mhz_signoff: grade_1250mhz gds
	@status=0; \
	CLOCK_PERIOD_PS=800 signoff run signoff/eif_1250mhz.toml -j $(NUM_THREADS) || status=1; \
	$(GRADE_MAKE) clock_report || status=1; \
	$(GRADE_MAKE) checks CHECK_ODB=$(GRADE_RESULTS)/6_final.odb CHECK_DIR=build/checks_1250mhz \
	  CHECK_RTL="$(addprefix $(GRADE_SOURCES)/,$(BASE_RTL_FILES))" || status=1; \
	exit $$status

# Views of the grade's routed database
views_1250mhz: grade_1250mhz
	@$(GRADE_MAKE) views_only VIEWS_DIR=build/views_1250mhz
