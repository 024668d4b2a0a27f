# Scan chains stitched by location and clock group, core and fabric flops apart
set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a flop, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes tie cells and buffers that drive nothing any more
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Flops by domain
# The first stage of each two-flop synchronizer (u_sync_*.meta) stays out of
# the chains, so no chain can end on a first stage. Synthesis names each
# second stage after its output net, so it is stitched like any other flop.
# The core reset synchronizer's flops reset asynchronously and are not scan
# flops, so they are not found here.
set core_flops {}
set fabric_flops {}
set skipped 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|\.)u_sync_[A-Za-z0-9_]+\.meta} [$inst getName]]} {
    incr skipped
    continue
  }
  lassign [$inst getLocation] x y
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    core_clk {lappend core_flops [list $inst $x $y]}
    fabric_clk {lappend fabric_flops [list $inst $x $y]}
    default {error "flop [$inst getName] is clocked from '$port'"}
  }
}

# Stripes west to east, one a chain. Each runs north in its west half and back
# south in its east half, so that it starts and ends beside its south pins.
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $west $east]
}

# Within a stripe the flops go clock group by clock group (a clock gate's
# flops, or the free-running ones), each group in serpentine order. Links
# between groups that the tree clocks tens of picoseconds apart needed over
# 3,000 hold buffers on the shift paths when the chains ignored the groups.
proc clock_group {flop} {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  return [$net getName]
}

# Groups follow each other nearest first, each entered at whichever end lies
# nearer, so that no link between groups crosses the stripe. Taken in name
# order, such links ran up to a stripe's height and broke the slew limit at
# the SI pins they reached.
proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc serpentine_by_clock {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group $flop] $flop
  }
  set runs {}
  foreach group [lsort [dict keys $groups]] {
    lappend runs [serpentine [dict get $groups $group]]
  }
  # Start at the run that begins furthest south
  set start 0
  for {set i 1} {$i < [llength $runs]} {incr i} {
    if {[lindex $runs $i 0 2] < [lindex $runs $start 0 2]} {
      set start $i
    }
  }
  set order [lindex $runs $start]
  set runs [lreplace $runs $start $start]
  while {[llength $runs]} {
    set here [lindex $order end]
    set best 0
    set best_distance ""
    set best_reversed 0
    for {set i 0} {$i < [llength $runs]} {incr i} {
      set run [lindex $runs $i]
      foreach reversed {0 1} end [list [lindex $run 0] [lindex $run end]] {
        set length [distance $here $end]
        if {$best_distance eq "" || $length < $best_distance} {
          set best $i
          set best_distance $length
          set best_reversed $reversed
        }
      }
    }
    set run [lindex $runs $best]
    if {$best_reversed} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set runs [lreplace $runs $best $best]
  }
  return $order
}

set chains {}
set core_chains $::env(SCAN_CHAINS_CORE)
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set core_flops [lsort -integer -index 1 $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  dict set chains $chain [list core [serpentine_by_clock $stripe]]
}
dict set chains $::env(SCAN_CHAIN_FABRIC) [list fabric [serpentine_by_clock $fabric_flops]]

# Stitch
# SI takes the previous flop's QN, so every link inverts.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/6_scan_chains.txt w]
puts $report [format "%-6s %-7s %6s  %s" chain domain flops "first / last"]
dict for {chain entry} $chains {
  lassign $entry domain flops
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # The scan output leaves its constant driver for a buffer on the last QN.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  set out [odb::dbNet_create $block "scan_out_chain_$chain"]
  $bterm connect $out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  lassign [lindex $flops end] last x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-7s %6d  %s / %s" $chain $domain [llength $flops] \
    [[lindex $flops 0 0] getName] [$last getName]]
}
puts $report "synchronizer flops left out: $skipped"
close $report

# The low scan input now feeds the synchronizer stages alone.
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
  remove_dangling $tie_net
}
