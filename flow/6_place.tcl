# Placement: timing-driven global placement, scan stitching, repair, legalization
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/5_pdn.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT)
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_place.odb

# Reports
estimate_parasitics -placement
report_wns -max > $reports/6_place_slack.txt
report_tns -max >> $reports/6_place_slack.txt
report_wns -min >> $reports/6_place_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $reports/6_place_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/6_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.txt
report_design_area
