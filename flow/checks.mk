# Project checks beside signoff: hold-buffer share, Vt mix, utilization, scan
# shift and four-state reset. Run from the top of the checkout.

CHECK_ODB          ?= $(or $(RESULTS_DIR),build/eif)/6_final.odb
CHECK_DIR          ?= build/checks
# RTL in place of design.json's, for an ECO's patched copy
CHECK_RTL          ?=
HOLD_SHARE_MAX_PCT ?= 10
SLVT_MAX_PCT       ?= 32
UTIL_BAND          ?= 45 75

CHECK_OPENROAD = openroad -exit -no_init -no_splash

.PHONY: checks check-hold-share check-vt-mix check-utilization check-scan-shift \
        check-reset-sim checks-fail

checks: check-hold-share check-vt-mix check-utilization check-scan-shift check-reset-sim

check-hold-share:
	ODB=$(CHECK_ODB) HOLD_SHARE_MAX_PCT=$(HOLD_SHARE_MAX_PCT) \
	  $(CHECK_OPENROAD) scripts/hold_buffer_share.tcl

check-vt-mix:
	ODB=$(CHECK_ODB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(CHECK_OPENROAD) scripts/vt_mix.tcl

check-utilization:
	ODB=$(CHECK_ODB) UTIL_BAND="$(UTIL_BAND)" $(CHECK_OPENROAD) scripts/utilization.tcl

check-scan-shift:
	scripts/scan_shift_sim --netlist $(CHECK_ODB) --work $(CHECK_DIR)/scan

check-reset-sim:
	scripts/four_state_reset_sim --netlist $(CHECK_ODB) --work $(CHECK_DIR)/reset $(addprefix --rtl ,$(CHECK_RTL))

# Every check above, given a bad input, must fail
checks-fail: check-scan-shift
	CHECK_ODB=$(CHECK_ODB) CHECK_DIR=$(CHECK_DIR) tests/checks_fail.sh
