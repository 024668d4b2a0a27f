# Flow constraints for placement and repair, functional timing with scan_en free

# Leaving scan_en free lets hold repair see the shift paths behind the clock
# gates, which are stopped when scan_en is held at a constant. test_mode stays
# at 0, because it is static in both modes and only selects the reset bypass.
source [file join [file dirname [info script]] eif_func.sdc]
unset_case_analysis [get_ports scan_en]

# Scan enable
# scan_en only switches in shift mode at 100 MHz, where its 10,000-flop tree
# has the whole period. Timed at the functional clock here it would fill the
# tree with repair buffers, so only its hold check is kept in the flow.
set_false_path -setup -from [get_ports scan_en]

# Core reset in shift
# In shift mode the tester drives core_rst_n like any input, released as
# early as the mean clock arrival and with no hold exception, so the flow
# times its removal checks into the reset synchronizer as shift mode does.
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# SRAM pins
# From global route to extraction, hold at the SRAM address pins of run R3
# lost up to 10 ps and missed by 1.0 and 0.1 ps at FF. The flow times the
# macros' setup and hold times 30% up instead of sign-off's 10%, which keeps
# about 16 ps more at those pins alone.
set_timing_derate -early 1.30 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.30 -cell_check [get_lib_cells */fakeram*]

# Scan inputs
# Each scan input reaches its chain's first SI pin through an input buffer
# and a wire, with no logic between. In run F4 the flow repaired scan_in[0]
# to 10 ps of hold slack at the fast corner on global-route parasitics, and
# extraction after detailed routing left -7.1 ps: the path lost 17 ps. The
# flow times the scan inputs 20 ps earlier than the specification's budget,
# so that hold repair leaves that much more on these paths alone.
set_input_delay {*}$core -min -20 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$fabric -min -20 [get_ports {scan_in[11]}]
