# Clock insertion delay, skew and register clock slew at every flop and SRAM clock pin
#   ODB=build/eif/6_final.odb CLOCK_REPORT=FILE openroad -no_init -exit scripts/clock_report.tcl
#   CLOCK_SPEF=FILE reads those parasitics instead of extracting them
#   A database with global routes and no wires is estimated from its routes
set platform $::env(PLATFORM_DIR)
set libs $::env(LIB_COPY_DIR)
set odb $::env(ODB)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/eif_func.sdc"}]
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set clocks {core_clk fabric_clk}
set corners {slow typical fast}
set corner_names {slow SS typical TT fast FF}

# Targets of the specification, on core_clk. The environment can tighten or
# loosen them for a trial.
proc target {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set insertion_max_ps [target CLOCK_INSERTION_MAX_PS 350.0]
set skew_max_ps [target CLOCK_SKEW_MAX_PS 80.0]
set slew_max_ps [target CLOCK_SLEW_MAX_PS 60.0]

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

foreach file [list $odb $sdc {*}[expr {$spef ne "" ? [list $spef] : {}}]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Views
# The kit's combinational views carry timing groups on output pins, which
# OpenSTA reports on every read and then ignores.
suppress_message STA 1212
read_db $odb
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_names $corner]
  set found 0
  foreach vt $::env(SYNTH_VT) {
    foreach file [glob -nocomplain $libs/asap7sc7p5t_*_${vt}_${process}_*.lib] {
      read_liberty -corner $corner $file
      incr found
    }
  }
  if {$found == 0} {
    fail "no $process Liberty in $libs"
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Parasitics
# A routed database is extracted, a placed one estimated from the placement.
# The kit has one RC set, so every corner reads the same extraction.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$routed} {
  if {$spef eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $odb] clock_report.spef]
    write_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ($spef)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sinks
# Every register and SRAM clock pin. Clock gates are not sinks.
foreach clock $clocks {
  set sinks($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell]} {
      lappend sinks($clock) $pin
      set sram([get_full_name $pin]) [string match fakeram* $cell]
    }
  }
  if {[llength $sinks($clock)] == 0} {
    fail "no register clock pin found on $clock"
  }
}

# Latencies
# The latest rising arrival of each clock at each pin, at each corner, late
# derate included.
report_checks -path_delay max -group_path_count 1 > /dev/null
foreach clock $clocks {
  set pattern [format {^\S+ (\S+) \S+ %s \^ \(clock prop\)} $clock]
  foreach pin $sinks($clock) {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp $pattern [$path tag] -> corner]} {
        set time [expr {[$path arrival] * 1e12}]
        if {![info exists latency($corner,$name)] || $time > $latency($corner,$name)} {
          set latency($corner,$name) $time
        }
      }
    }
    $paths finish
    foreach corner $corners {
      if {![info exists latency($corner,$name)]} {
        fail "$name has no propagated $clock arrival at corner $corner"
      }
    }
  }
}

# Slew at the registers, the slower of rise and fall, at every corner. The
# target holds at the typical corner; the other two are for the record.
foreach corner $corners {
  set scene [list [sta::find_scene $corner]]
  foreach clock $clocks {
    foreach pin $sinks($clock) {
      set vertex [lindex [$pin vertices] 0]
      set worst 0.0
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge $scene max 0 3]
        if {![regexp {^\s*([-0-9.]+)\s*$} $text -> edge_slew]} {
          fail "slew at [get_full_name $pin] at $corner unreadable: '$text'"
        }
        set worst [expr {max($worst, $edge_slew)}]
      }
      set slew($corner,[get_full_name $pin]) $worst
    }
  }
}

# Summary and targets
proc span {names corner} {
  upvar latency latency
  set times [lmap name $names {set latency($corner,$name)}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set lines {}
set failed {}
lappend lines "# Generated by scripts/clock_report.tcl from $odb, parasitics $parasitics, constraints $sdc"
lappend lines "# Latest rising clock arrival from the clock port at every flop and SRAM clock pin, in ps,"
lappend lines "# with the late derate; clock slew, the slower edge, in ps"
lappend lines ""
lappend lines [format "Targets on core_clk: insertion delay at most %.0f ps and skew at most %.0f ps at SS and FF,\
  SRAM pins counted. Register clock slew at most %.0f ps at TT on every clock." $insertion_max_ps $skew_max_ps $slew_max_ps]
lappend lines ""
lappend lines [format "%-11s %-6s %6s %9s %9s %9s  %-17s %s" clock corner sinks earliest latest skew "SRAM pins" "latest pin"]
foreach clock $clocks {
  set names [lmap pin $sinks($clock) {get_full_name $pin}]
  set srams [lmap name $names {expr {$sram($name) ? $name : [continue]}}]
  foreach corner $corners {
    lassign [span $names $corner] low high
    set skew [expr {$high - $low}]
    set latest [lindex $names [lsearch -exact [lmap name $names {set latency($corner,$name)}] $high]]
    set sram_range -
    if {[llength $srams]} {
      set sram_range [format "%.1f to %.1f" {*}[span $srams $corner]]
    }
    lappend lines [format "%-11s %-6s %6d %9.1f %9.1f %9.1f  %-17s %s" $clock [dict get $corner_names $corner] \
      [llength $names] $low $high $skew $sram_range $latest]
    if {$clock eq "core_clk" && $corner ne "typical"} {
      if {$high > $insertion_max_ps} {
        lappend failed [format "core_clk insertion delay %.1f ps at %s over %.0f" $high [dict get $corner_names $corner] $insertion_max_ps]
      }
      if {$skew > $skew_max_ps} {
        lappend failed [format "core_clk skew %.1f ps at %s over %.0f" $skew [dict get $corner_names $corner] $skew_max_ps]
      }
    }
  }
}

# Earliest and latest sinks, flops and SRAM pins apart
lappend lines ""
lappend lines [format "%-11s %-6s %-5s %9s  %-58s %9s  %s" clock corner kind earliest "earliest pin" latest "latest pin"]
foreach clock $clocks {
  set names [lmap pin $sinks($clock) {get_full_name $pin}]
  foreach kind {flop SRAM} {
    set group [lmap name $names {expr {($sram($name) ? "SRAM" : "flop") eq $kind ? $name : [continue]}}]
    if {![llength $group]} {
      continue
    }
    foreach corner $corners {
      set times [lmap name $group {set latency($corner,$name)}]
      lassign [span $group $corner] low high
      set earliest [lindex $group [lsearch -exact $times $low]]
      set latest [lindex $group [lsearch -exact $times $high]]
      lappend lines [format "%-11s %-6s %-5s %9.1f  %-58s %9.1f  %s" $clock [dict get $corner_names $corner] $kind \
        $low $earliest $high $latest]
    }
  }
}
lappend lines ""
foreach clock $clocks {
  set names [lmap pin $sinks($clock) {get_full_name $pin}]
  set value 0.0
  set over 0
  foreach candidate $names {
    if {$slew(typical,$candidate) > $value} {
      set value $slew(typical,$candidate)
      set name $candidate
    }
    if {$slew(typical,$candidate) > $slew_max_ps} {
      incr over
    }
  }
  lappend lines [format "Register clock slew of %s at TT: worst %.1f ps at %s, %d pins over %.0f ps" \
    $clock $value $name $over $slew_max_ps]
  if {$over} {
    lappend failed [format "%s clock slew %.1f ps at TT over %.0f at %d pins" $clock $value $slew_max_ps $over]
  }
}
foreach clock $clocks {
  set names [lmap pin $sinks($clock) {get_full_name $pin}]
  foreach corner {slow fast} {
    foreach kind {0 1} {
      set value 0.0
      set name ""
      foreach candidate $names {
        if {$sram($candidate) == $kind && $slew($corner,$candidate) > $value} {
          set value $slew($corner,$candidate)
          set name $candidate
        }
      }
      if {$name ne ""} {
        lappend lines [format "Clock slew of %s at %s, %s: worst %.1f ps at %s (no target)" $clock \
          [dict get $corner_names $corner] [expr {$kind ? "SRAM pins" : "flops"}] $value $name]
      }
    }
  }
}
lappend lines ""
if {[llength $failed]} {
  lappend lines "Result: FAIL"
  lappend lines {*}[lmap item $failed {string cat "  " $item}]
} else {
  lappend lines "Result: PASS"
}

# Every sink, for the record
if {$output ne ""} {
  set file [open $output w]
  puts $file [join $lines "\n"]
  puts $file ""
  puts $file [format "%-60s %-10s %5s %8s %8s %8s %8s %8s %8s" pin clock kind SS TT FF "slew SS" "slew TT" "slew FF"]
  foreach clock $clocks {
    foreach pin $sinks($clock) {
      set name [get_full_name $pin]
      puts $file [format "%-60s %-10s %5s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name $clock [expr {$sram($name) ? "SRAM" : "flop"}] \
        $latency(slow,$name) $latency(typical,$name) $latency(fast,$name) \
        $slew(slow,$name) $slew(typical,$name) $slew(fast,$name)]
    }
  }
  close $file
}
puts [join $lines "\n"]
if {[llength $failed]} {
  fail [join $failed "; "]
}
puts "clock report: PASS"
exit 0
