# Reads both timing models back: the cell, its pins against the pin order,
# both clocks, the supply pins, and clock-to-output lower at FF than at SS at
# every output
set views $::env(VIEWS_DIR)
set errors {}

set file [open $views/pin_order.csv]
set ports [lsort [lmap line [lrange [lsearch -all -inline -not [split [read -nonewline $file] "\n"] "#*"] 1 end] {
  lindex [split $line ,] 2
}]]
close $file

# Clock-to-output at the smallest load of each rising-edge arc, the larger of
# rise and fall, by output pin
proc clock_to_output {text} {
  set delays {}
  set pin ""
  set arc 0
  set table 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set arc 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc 0
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
      set arc 1
    } elseif {$arc && [regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*values\("\s*([-0-9.eE]+)} $line -> delay]} {
      set table 0
      if {![dict exists $delays $pin] || $delay > [dict get $delays $pin]} {
        dict set delays $pin $delay
      }
    }
  }
  return $delays
}

foreach tag {ss ff} {
  read_liberty $views/eif_$tag.lib
  set cell [get_lib_cells -quiet eif_$tag/eif]
  if {$cell eq ""} {
    lappend errors "eif_$tag.lib has no cell eif"
    continue
  }
  set bits [lsort [lmap pin [get_lib_pins eif_$tag/eif/*] {
    expr {[$pin is_bus] ? [continue] : [get_full_name $pin]}
  }]]
  if {$bits ne $ports} {
    lappend errors "eif_$tag.lib has [llength $bits] pins, the pin order [llength $ports], or other names"
  }
  foreach clock {core_clk fabric_clk} {
    if {![get_property [get_lib_pins eif_$tag/eif/$clock] is_clock]} {
      lappend errors "$clock is not a clock in eif_$tag.lib"
    }
  }
  set file [open $views/eif_$tag.lib]
  set text [read $file]
  close $file
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern [format {pg_pin\("%s"\) \{\s*voltage_name : %s;\s*pg_type : %s;} $supply $supply $type]
    if {![regexp $pattern $text]} {
      lappend errors "eif_$tag.lib has no $type pin $supply"
    }
  }
  set delay($tag) [clock_to_output $text]
  puts [format "liberty %s: %d pins, clock to output %.1f to %.1f ps at %d outputs" $tag [llength $bits] \
    [tcl::mathfunc::min {*}[dict values $delay($tag)]] [tcl::mathfunc::max {*}[dict values $delay($tag)]] \
    [dict size $delay($tag)]]
}

# Corners apart
# A model written with both corners loaded takes the slow clock-to-output at
# the fast corner too, give or take a few ps. The kit's FF cells are about a
# third faster than its SS cells, so every output must come at least 10%
# sooner in the fast model.
set ratio_max 0.9
if {[info exists delay(ss)] && [info exists delay(ff)]} {
  if {[lsort [dict keys $delay(ss)]] ne [lsort [dict keys $delay(ff)]] || ![dict size $delay(ss)]} {
    lappend errors "the models' clocked outputs differ"
  } else {
    set ratio 0.0
    set close 0
    dict for {pin slow} $delay(ss) {
      set fast [dict get $delay(ff) $pin]
      set ratio [expr {max($ratio, $fast / $slow)}]
      if {$fast > $ratio_max * $slow} {
        incr close
      }
    }
    puts [format "liberty: clock to output at FF at most %.2f of SS" $ratio]
    if {$close} {
      lappend errors [format "clock to output at FF is over %.2f of SS at %d outputs" $ratio_max $close]
    }
  }
}

foreach error [lrange $errors 0 19] {
  puts "liberty: $error"
}
if {[llength $errors]} {
  puts "liberty: FAIL, [llength $errors] errors"
  exit 1
}
puts "liberty: PASS"
