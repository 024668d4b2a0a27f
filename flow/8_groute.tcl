# Global route: layers and congestion, repair on routed parasitics, antennas
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)

# Layers
# The clock range keeps the tree's upper nets off M2 and M3, which the cell
# pins and the data crowd. The router gives it only to clock nets without
# register pins, so the leaf nets take the signal range.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
global_route -congestion_report_file $reports/8_congestion.rpt -verbose

# Repair on routed parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns 100
# Hold on routed parasitics. With the tree's skew between gated and free
# branches, the first pass here over 5,856 endpoints (mostly scan shift) had
# not ended after 15 minutes; the balanced tree leaves far fewer.
if {$::env(GRT_REPAIR_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) \
        -max_buffer_percent $::env(HOLD_BUFFER_MAX_PCT)} message]} {
    puts "groute: hold repair stopped: $message"
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_timing.rpt
check_placement -verbose

# Antennas
# The kit has no antenna rules, so this finds nothing today. It runs so that a
# rule added to the technology LEF is not missed.
check_antennas -report_file $reports/8_antennas.txt

# Reports
estimate_parasitics -global_routing
set summary [open $reports/8_groute_slack.txt w]
foreach scene [sta::scenes] {
  puts $summary [format "groute %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/8_groute_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/8_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_groute_electrical.txt
report_design_area

write_db $::env(RESULTS_DIR)/8_groute.odb
