# Reads a shipped SDC back against the routed block and compares its slack,
# overall and at every port, with that of the project's constraints
#   VIEW_MODE=func|shift VIEW_CORNER=slow|fast
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/views_slack.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set tolerance_ps 1.0

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/eif_$tag.spef
read_sdc $views/eif_${mode}_$tag.sdc

set project [read_slack $work/slack_${mode}_${tag}_project.txt]
set shipped [slack_figures]
set worst_port 0.0
set worst_port_name ""
set mismatches {}
set number {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
foreach key [lsort [dict keys $project]] {
  if {![dict exists $shipped $key]} {
    lappend mismatches "$key: missing"
    continue
  }
  foreach expected [dict get $project $key] found [dict get $shipped $key] {
    if {[regexp $number $expected] && [regexp $number $found]} {
      set difference [expr {abs($found - $expected)}]
      if {[string match "port *" $key] && $difference > $worst_port} {
        set worst_port $difference
        set worst_port_name [lindex $key 1]
      }
      if {$difference > $tolerance_ps} {
        lappend mismatches "$key: $expected against $found"
      }
    } elseif {$expected ne $found} {
      lappend mismatches "$key: $expected against $found"
    }
  }
}
if {[dict size $shipped] != [dict size $project]} {
  lappend mismatches "[dict size $shipped] figures against [dict size $project]"
}

set row [format "%-6s %-3s %9.3f %9.3f %9.3f %9.3f %7.3f  %s" $mode [string toupper $tag] \
  [dict get $project setup] [dict get $shipped setup] [dict get $project hold] [dict get $shipped hold] \
  $worst_port $worst_port_name]
set file [open $work/slack_${mode}_${tag}_check.txt w]
puts $file $row
foreach mismatch [lrange $mismatches 0 19] {
  puts $file "    $mismatch"
}
close $file
puts $row
if {[llength $mismatches]} {
  puts "views: eif_${mode}_$tag.sdc differs from constraints/eif_$mode.sdc by more than $tolerance_ps ps at [llength $mismatches] figures"
  exit 1
}
