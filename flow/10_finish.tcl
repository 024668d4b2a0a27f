# Finish: supply connections, final checks, 6_final database, DEF and netlist, extracted timing
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/9_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Fill
# Fill goes in after routing and ahead of the supply connections, which must
# reach its rails too. The first try placed fill and decap ahead of the
# router, whose first pass then took 21 minutes and left 7,696 violations.
# Only plain fillers are used here, since decap cells added after routing can
# break spacing to the wires.
filler_placement $::env(FILL_CELLS)

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "supply pins left open: [lrange $open 0 9]"
}

# Placement check
# Every row site must hold a cell once fill is in.
check_placement -verbose
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set empty [expr {$row_area - $cell_area}]
puts [format "finish: rows %.1f um2, cells and fill %.1f um2, empty %.3f um2" $row_area $cell_area $empty]
if {$empty > 0.01 * $row_area / 100.0} {
  error [format "%.3f um2 of the rows is left without fill" $empty]
}

# Routing
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_antennas -report_file $reports/10_antennas.txt

# Net names
# The tree stage names each delay buffer and the net it drives alike
# (clock_delay_N), which Verilog does not allow, so such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Extracted timing
# Both corners read the same parasitics, since the kit has one RC set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set summary [open $reports/10_final_slack.txt w]
foreach scene [sta::scenes] {
  puts $summary [format "final %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/10_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/10_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_electrical.txt
report_clock_skew > $reports/10_final_skew.txt
report_design_area
