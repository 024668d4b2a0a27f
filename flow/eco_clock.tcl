# Balance of core_clk's regions on the extraction, for flow/11_eco.tcl

# Latest rising arrival of core_clk at SS in func mode, in ps
proc balance_arrival {pin} {
  set pattern {^\S+ func_slow \S+ core_clk \^ \(clock prop\)}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp $pattern [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc balance_iterm_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set time [balance_arrival [sta::get_port_pin_error pin $name]]
  if {$time eq ""} {
    error "no core_clk arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $time
}

# Earliest and latest sink arrival below a net, through buffers and clock
# gates, from the sink arrivals given
proc balance_span {net arrivals} {
  set low ""
  set high ""
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {$iterm eq [$net getFirstOutput] || ![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $arrivals $iterm]} {
        set time [dict get $arrivals $iterm]
        set low [expr {$low eq "" ? $time : min($low, $time)}]
        set high [expr {$high eq "" ? $time : max($high, $time)}]
        continue
      }
      set inst [$iterm getInst]
      if {![balance_is_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$high eq ""} {
    error "no clock sink below net [$net getName]"
  }
  return [list $low $high]
}

proc balance_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match BUF* [$master getName]]}]
}

# Span of one branch: a sink pin itself, or what a buffer or gate drives
proc branch_span {iterm arrivals} {
  if {[dict exists $arrivals $iterm]} {
    set time [dict get $arrivals $iterm]
    return [list $time $time]
  }
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [balance_span [$output getNet] $arrivals]
    }
  }
  error "branch [$inst getName] drives no net"
}

# The delay buffers in front of a region buffer, nearest first
proc region_chain {region} {
  set chain {}
  set net [[$region findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^clock_delay_} [$inst getName]]} {
      break
    }
    if {[llength [$net getITerms]] != 2} {
      error "delay buffer [$inst getName] drives more than the chain"
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Regions
# The tree stage pads the near regions on a global route, which makes the
# long spine paths slower than they route, so on T9's extraction the padded
# regions ended up to 28 ps after the unpadded far ones. Here a padded region
# loses delay buffers, nearest first, until its latest sink is no later than
# the latest sink of the unpadded regions. Its other branches then get back,
# in front of their own inputs, the whole buffers that they did not need to
# lose. Returns the counts removed and added.
proc balance_regions {report} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set time [balance_arrival $pin]
    if {$time eq ""} {
      error "no core_clk arrival at [get_full_name $pin]"
    }
    dict set arrivals $iterm $time
  }

  # Regions, their chains and level-1 branches
  set regions {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_region_core_clk_} [$inst getName]]} {
      lappend regions $inst
    }
  }
  if {![llength $regions]} {
    error "ECO_CLOCK_BALANCE is 1 but the block has no core_clk region buffer"
  }
  set target ""
  foreach region $regions {
    set chain [region_chain $region]
    lassign [balance_span [[$region findITerm Y] getNet] $arrivals] low high
    dict set spans [$region getName] [list $low $high]
    dict set chains [$region getName] $chain
    if {![llength $chain]} {
      set target [expr {$target eq "" ? $high : max($target, $high)}]
    }
  }
  if {$target eq ""} {
    error "every core_clk region has delay buffers, so no region sets the target"
  }
  set low_all ""
  set high_all ""
  dict for {name span} $spans {
    lassign $span low high
    set low_all [expr {$low_all eq "" ? $low : min($low_all, $low)}]
    set high_all [expr {$high_all eq "" ? $high : max($high_all, $high)}]
  }
  puts $report [format "Region balance on the extraction, core_clk at SS in func mode: sinks %.1f to %.1f ps,\
    target %.1f ps (latest sink of the regions without delay buffers)" $low_all $high_all $target]
  puts $report [format "%-26s %5s %8s %8s %7s %7s %8s %8s" region chain earliest latest removed added \
    earliest latest]

  set removed_total 0
  set added_total 0
  set new_low ""
  set new_high ""
  set master [[ord::get_db] findMaster $::env(CTS_REGION_DELAY_BUFFER)]
  set index 0
  foreach region $regions {
    set name [$region getName]
    set chain [dict get $chains $name]
    lassign [dict get $spans $name] low high
    # Delay of each chain buffer, nearest first
    set delays {}
    foreach buffer $chain {
      lappend delays [expr {[balance_iterm_arrival [$buffer findITerm Y]] \
        - [balance_iterm_arrival [$buffer findITerm A]]}]
    }
    set remove 0
    set shift 0.0
    while {$remove < [llength $chain] && $high - $shift > $target} {
      set shift [expr {$shift + [lindex $delays $remove]}]
      incr remove
    }
    # Branches below the region buffer, level-1 buffers as a rule, get back
    # what they did not need to lose
    set adds {}
    if {$remove} {
      set step [expr {$shift / $remove}]
      foreach iterm [[[$region findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [branch_span $iterm $arrivals] b_low b_high
        set count [expr {max(0, int(floor((min($target, $b_high) - ($b_high - $shift)) / $step + 1e-6)))}]
        lappend adds $iterm $count
      }
      # Buffers that every branch would get back stay in the chain
      set common [tcl::mathfunc::min {*}[dict values $adds]]
      if {$common > 0} {
        set remove [expr {$remove - $common}]
        set shift 0.0
        foreach delay [lrange $delays 0 [expr {$remove - 1}]] {
          set shift [expr {$shift + $delay}]
        }
        dict for {iterm count} $adds {
          dict set adds $iterm [expr {$count - $common}]
        }
      }
    }
    # Predicted span
    set p_low [expr {$low - $shift}]
    set p_high [expr {$high - $shift}]
    set added 0
    if {[dict size $adds]} {
      set p_low ""
      set p_high ""
      dict for {iterm count} $adds {
        lassign [branch_span $iterm $arrivals] b_low b_high
        set moved [expr {$count * $step - $shift}]
        set p_low [expr {$p_low eq "" ? $b_low + $moved : min($p_low, $b_low + $moved)}]
        set p_high [expr {$p_high eq "" ? $b_high + $moved : max($p_high, $b_high + $moved)}]
        incr added $count
      }
    }
    set new_low [expr {$new_low eq "" ? $p_low : min($new_low, $p_low)}]
    set new_high [expr {$new_high eq "" ? $p_high : max($new_high, $p_high)}]
    puts $report [format "%-26s %5d %8.1f %8.1f %7d %7d %8.1f %8.1f" $name [llength $chain] $low $high \
      $remove $added $p_low $p_high]

    # Removal: the buffer's input net takes the pin that it drove
    foreach buffer [lrange $chain 0 [expr {$remove - 1}]] {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {$iterm ne [$buffer findITerm Y]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
      }
      odb::dbInst_destroy $buffer
      foreach iterm $loads {
        $iterm connect $input
      }
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      odb::dbNet_destroy $output
      incr removed_total
    }
    # Additions in front of the branches, placed beside their input pins
    dict for {iterm count} $adds {
      lassign [[$iterm getInst] getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set buffer_name clock_delay_eco_[incr index]
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set net [odb::dbNet_create $block $buffer_name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added_total
      }
    }
  }
  puts $report [format "Predicted from the delays removed and added: sinks %.1f to %.1f ps;\
    %d delay buffers removed, %d added" $new_low $new_high $removed_total $added_total]
  return [list $removed_total $added_total]
}
