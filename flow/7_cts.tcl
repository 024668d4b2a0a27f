# Clock tree: core_clk trunk from the southwest corner, balanced trees, post-tree repair
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/6_place.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root nets
# Placement may have put an input buffer behind the port, so the root net is
# the first net past any buffers.
proc clock_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
}
set core_net [clock_root_net core_clk]

# Clock structure
# Every register, SRAM clock pin and clock gate hangs below one leaf driver:
# a copy of its clock gate, a leaf buffer for free-running registers, or a
# buffer beside an SRAM clock pin. Above the leaf drivers, levels of buffers
# group the level below by location, so that every leaf driver sits the same
# number of levels below the root. A trunk from the clock pin feeds the root.
proc split_sinks {sinks size diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $dx + $dy <= $diameter} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [split_sinks [lrange $sorted $half end] $size $diameter]]
}

# The middle of a group's bounding box, which keeps a leaf driver's farthest
# sink within half the group's half-perimeter
proc midpoint {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc centroid {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
  return [list $x $y]
}

# A driver of the given master beside a group of sinks, which leave their
# net for the driver's output. Leaf drivers stand at the group's midpoint,
# level buffers at its centroid.
proc drive_group {master name group {place centroid}} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $driver setLocation {*}[$place $group]
  $driver setPlacementStatus PLACED
  return $driver
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {$iterm ne [$net getFirstOutput] && [$iterm isInputSignal]} {
      lappend result [list $iterm {*}[iterm_center $iterm]]
    }
  }
  return $result
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set leaf_diameter [expr {round($::env(CTS_LEAF_DIAMETER_UM) * $dbu)}]

# Clock gates at the leaves
# A gate that clocks 100 to 270 registers across a lane got a tree of three
# levels of its own, which put its registers 200 ps behind the gate and a
# stage behind the free-running ones. Each gate is copied instead, one copy
# beside each group of its registers.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [loads $gated]
  if {![llength $sinks]} {
    continue
  }
  $gate swapMaster $gate_master
  set groups [split_sinks $sinks $::env(CTS_LEAF_FANOUT) $leaf_diameter]
  $gate setLocation {*}[midpoint [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  set index 0
  foreach group [lrange $groups 1 end] {
    set copy [drive_group $::env(CTS_GATE_CELL) "[$gate getName]_copy[incr index]" $group midpoint]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    incr copies
  }
}
puts "cts: [llength $gates] clock gates, $copies copies at the leaves"

# Leaf drivers of each clock
# Free-running registers take leaf buffers in groups like the gates' copies.
# An SRAM clock pin loads 25 fF, as much as a leaf of registers, so each gets
# a leaf buffer of its own beside the pin.
set leaf_index 0
set tree_nets {}
foreach port {core_clk fabric_clk} {
  set net [clock_root_net $port]
  dict set tree_nets $port $net
  set registers {}
  foreach load [loads $net] {
    set inst [[lindex $load 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      set buffer [drive_group $::env(CTS_SRAM_BUFFER) clock_sram_[incr leaf_index] [list $load] midpoint]
      [$buffer findITerm A] connect $net
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $load
    }
  }
  foreach group [split_sinks $registers $::env(CTS_LEAF_FANOUT) $leaf_diameter] {
    set buffer [drive_group $::env(CTS_LEAF_BUFFER) clock_leaf_[incr leaf_index] $group midpoint]
    [$buffer findITerm A] connect $net
  }
}

# Levels
# Each level groups the inputs of the level below within a diameter that
# doubles from level to level, until one root buffer drives them all. The
# first level takes CTS_LEVEL_FANOUT inputs a buffer. Higher levels span
# longer wires and take CTS_UPPER_FANOUT, since a root that drove eight
# branches across the core took 76 ps and slowed the level below it.
# With CTS_REGION_FANOUT above 0, core_clk stops after level 1. Its level-1
# buffers are grouped into regions instead, and each region's buffer is fed
# from the spine below, so that no sink takes the detour through a root at
# the centroid.
set regions [expr {$::env(CTS_REGION_FANOUT) > 0}]
set tree_insts {}
dict for {port net} $tree_nets {
  set nodes [loads $net]
  set diameter [expr {round($::env(CTS_LEVEL_DIAMETER_UM) * $dbu)}]
  set level 1
  set fanout $::env(CTS_LEVEL_FANOUT)
  set master $::env(CTS_LEVEL_BUFFER)
  while {[llength $nodes] > $fanout} {
    set next {}
    set index 0
    foreach group [split_sinks $nodes $fanout $diameter] {
      set buffer [drive_group $master clock_level${level}_${port}_[incr index] $group]
      [$buffer findITerm A] connect $net
      lappend tree_insts $buffer
      lappend next [list [$buffer findITerm A] {*}[iterm_center [$buffer findITerm A]]]
    }
    puts "cts: $port level $level, [llength $next] buffers over [llength $nodes] inputs"
    set nodes $next
    if {$regions && $port eq "core_clk"} {
      break
    }
    set diameter [expr {2 * $diameter}]
    set fanout $::env(CTS_UPPER_FANOUT)
    set master $::env(CTS_UPPER_BUFFER)
    incr level
  }
  if {$regions && $port eq "core_clk"} {
    set index 0
    set region_diameter [expr {round($::env(CTS_REGION_DIAMETER_UM) * $dbu)}]
    foreach group [split_sinks $nodes $::env(CTS_REGION_FANOUT) $region_diameter] {
      set buffer [drive_group $::env(CTS_UPPER_BUFFER) clock_region_${port}_[incr index] $group]
      [$buffer findITerm A] connect $net
      lappend tree_insts $buffer
    }
    puts "cts: $port $index regions over [llength $nodes] level 1 buffers"
    continue
  }
  set root [drive_group $::env(CTS_ROOT_BUFFER) clock_root_$port $nodes]
  [$root findITerm A] connect $net
  lappend tree_insts $root
}
global_connect
detailed_placement

# Leaf reach
# Legalization moved some leaf drivers 8 to 12 um from their group's middle,
# and one 16-register group driven from 32 um away got 64 ps of clock slew at
# TT in run F4. A leaf driver whose farthest sink lies beyond the reach limit
# now hands half of its group to a copy of itself.
proc leaf_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^clock_leaf_} [$inst getName]]} {
    return [$inst findITerm Y]
  }
  return ""
}

proc sink_reach {output} {
  lassign [iterm_center $output] x0 y0
  set reach 0
  foreach sink [loads [$output getNet]] {
    set reach [expr {max($reach, abs([lindex $sink 1] - $x0) + abs([lindex $sink 2] - $y0))}]
  }
  return $reach
}

set reach_limit [expr {$::env(CTS_LEAF_REACH_UM) * $dbu}]
for {set round 1} {$round <= 4} {incr round} {
  set splits 0
  foreach inst [$block getInsts] {
    set output [leaf_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks [loads [$output getNet]]
    if {[llength $sinks] < 2 || [sink_reach $output] <= $reach_limit} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    set group [lrange $sorted 0 [expr {$half - 1}]]
    set other [lrange $sorted $half end]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set name "[$inst getName]_split[incr leaf_index]"
    } else {
      set name clock_leaf_[incr leaf_index]
    }
    incr splits
    set copy [drive_group $master $name $other midpoint]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    $inst setLocation {*}[midpoint $group]
  }
  puts "cts: leaf reach round $round, $splits groups split"
  if {!$splits} {
    break
  }
  detailed_placement
}

# Delay buffers go in beside the leaf drivers below, and legalizing them
# moved the drivers again, so the drivers stay where they are from here.
foreach inst [$block getInsts] {
  if {[leaf_output $inst] ne ""} {
    $inst setPlacementStatus FIRM
  }
}

set core_net [dict get $tree_nets core_clk]
set tree_root $core_net

# Trunk path
# From the clock pin north along the west end, then east to the root buffer,
# with a buffer every trunk step.
set root_loads [lsearch -all -inline -not -exact [$tree_root getITerms] [$tree_root getFirstOutput]]
set sum_x 0.0
set sum_y 0.0
foreach iterm $root_loads {
  lassign [iterm_center $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set end_x [expr {$sum_x / [llength $root_loads] / $dbu}]
set end_y [expr {$sum_y / [llength $root_loads] / $dbu}]

set core [$block getCoreArea]
set pin_box [[$block findBTerm core_clk] getBBox]
set start_x [expr {max([$pin_box xMax], [$core xMin]) / double($dbu) + 1.0}]
set start_y [expr {max([$pin_box yMin], [$core yMin]) / double($dbu) + 1.0}]
set west_x [expr {$start_x + $::env(CTS_TRUNK_WEST_UM)}]
set north_length [expr {abs($end_y - $start_y)}]
set east_length [expr {abs($end_x - $west_x)}]
set trunk_length [expr {$north_length + $east_length}]
set stages [expr {max(1, int(ceil($trunk_length / $::env(CTS_TRUNK_STEP_UM))))}]
puts [format "cts: %d loads on the tree root, at (%.1f, %.1f) um, trunk %.1f um in %d steps" \
  [llength $root_loads] $end_x $end_y $trunk_length $stages]

# Spine
# A main line of trunk buffers runs from the clock pin north along the west
# end, east in the highest logic band below the farthest region and north to
# it. Every other region has a rib of its own: a tap buffer beside the last
# main-line buffer south-west of the region, then trunk buffers every step
# on the same kind of path. The taps of one main-line buffer hang on a hub buffer beside it, so
# that each main-line net carries one segment and one hub. A net that fed
# three 65 um branches took 45 to 51 ps a stage on global routes, and one
# that fed eight taps 30 ps, against 28 ps for one segment. Every region is
# still reached along a shortest path.
proc spine_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers one path from (x, y) north to turn_y, east to to_x and north to
# to_y, every step counted from the last buffer, and returns the net at its
# end
proc spine_path {x y turn_y to_x to_y net since} {
  upvar trunk_insts trunk_insts trunk_nets trunk_nets
  set step $::env(CTS_TRUNK_STEP_UM)
  foreach {axis length} [list y [expr {$turn_y - $y}] x [expr {$to_x - $x}] y [expr {$to_y - $turn_y}]] {
    while {$since + $length >= $step} {
      set move [expr {$step - $since}]
      set length [expr {$length - $move}]
      if {$axis eq "y"} {
        set y [expr {$y + $move}]
      } else {
        set x [expr {$x + $move}]
      }
      set buffer [spine_buffer clock_trunk_[llength $trunk_insts] $x $y $net]
      lappend trunk_insts $buffer
      set net [[$buffer findITerm Y] getNet]
      lappend trunk_nets $net
      set since 0.0
    }
    set since [expr {$since + $length}]
    if {$axis eq "y"} {
      set y [expr {$y + $length}]
    } else {
      set x [expr {$x + $length}]
    }
  }
  return $net
}

# Logic bands
# A path runs east in the band between two macro rows where it can, so that
# its buffers stand on rows and not on a macro. The bands lie midway between
# the rows of the first column of macros.
proc band_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$west eq "" || [$box xMin] < $west} {
        set west [$box xMin]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $west} {
      set box [$inst getBBox]
      lappend rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set centres {}
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    lappend centres [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
  return $centres
}

# The highest band centre from y up to to_y, or y itself
proc band_turn {centres y to_y} {
  set turn $y
  foreach centre $centres {
    if {$centre >= $y && $centre <= $to_y} {
      set turn $centre
    }
  }
  return $turn
}

set trunk_nets [list $tree_root]
set trunk_insts {}
if {$regions} {
  set region_list {}
  set far {}
  foreach iterm $root_loads {
    lassign [iterm_center $iterm] x y
    set region [list $iterm [expr {max($west_x, double($x) / $dbu)}] [expr {max($start_y, double($y) / $dbu)}]]
    lappend region_list $region
    if {![llength $far] || [lindex $region 1] + [lindex $region 2] > [lindex $far 1] + [lindex $far 2]} {
      set far $region
    }
  }

  # Main line, with its first buffer at the pin so that the input buffer
  # drives no long wire
  set centres [band_centres]
  lassign $far far_iterm far_x far_y
  set end [spine_path $west_x $start_y [band_turn $centres $start_y $far_y] $far_x $far_y $tree_root \
    $::env(CTS_TRUNK_STEP_UM)]
  set main $trunk_insts
  $far_iterm disconnect
  $far_iterm connect $end

  # Ribs
  set hubs {}
  foreach region $region_list {
    lassign $region iterm x y
    if {$iterm eq $far_iterm} {
      continue
    }
    set tap_from [lindex $main 0]
    foreach buffer $main {
      lassign [$buffer getLocation] bx by
      if {$bx <= $x * $dbu + 1 && $by <= $y * $dbu + 1} {
        set tap_from $buffer
      }
    }
    lassign [$tap_from getLocation] bx by
    set bx [expr {double($bx) / $dbu}]
    set by [expr {double($by) / $dbu}]
    if {![dict exists $hubs $tap_from]} {
      set hub [spine_buffer clock_trunk_[llength $trunk_insts] $bx $by [[$tap_from findITerm Y] getNet]]
      lappend trunk_insts $hub
      lappend trunk_nets [[$hub findITerm Y] getNet]
      dict set hubs $tap_from $hub
    }
    set hub [dict get $hubs $tap_from]
    set tap [spine_buffer clock_trunk_[llength $trunk_insts] $bx $by [[$hub findITerm Y] getNet]]
    lappend trunk_insts $tap
    lappend trunk_nets [[$tap findITerm Y] getNet]
    set net [spine_path $bx $by [band_turn $centres $by $y] $x $y [[$tap findITerm Y] getNet] 0.0]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "cts: spine of %d buffers, %d on the main line, to %d regions" [llength $trunk_insts] [llength $main] \
    [llength $region_list]]
}

# Trunk buffers
# Each insert_buffer moves every load of the net behind the new buffer, so
# the last one drives the tree's root buffer.
for {set stage 0} {!$regions && $stage < $stages} {incr stage} {
  set distance [expr {$trunk_length * $stage / $stages}]
  if {$distance <= $north_length} {
    set x $west_x
    set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $distance}]
  } else {
    set x [expr {$west_x + ($end_x > $west_x ? 1 : -1) * ($distance - $north_length)}]
    set y $end_y
  }
  # insert_buffer appends a number to the names that it is given.
  set buffer [insert_buffer -net [[lindex $trunk_nets end] getName] -buffer_cell $::env(CTS_TRUNK_BUFFER) \
    -location [list $x $y] -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  set inst [sta::sta_to_db_inst $buffer]
  lappend trunk_insts $inst
  lappend trunk_nets [[$inst findITerm Y] getNet]
}
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# Trunk routing rule
# The deck forbids even multiples of the minimum width on M4 to M7 (M6.W.3
# and its like), so the trunk keeps the minimum width and doubles the spacing.
create_ndr -name clock_trunk \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set trunk_end [lindex $trunk_nets end]

# Balance
# Delay buffers go in front of the early branches: first in front of each
# clock gate, which moves its whole branch, then in front of each leaf
# buffer. A branch is delayed by whole buffers only, so it ends within one
# buffer delay of the latest register of its clock.
set_propagated_clock [all_clocks]

proc sink_arrivals {clock} {
  sta::worst_slack_cmd max
  set pattern [format {^\S+ slow \S+ %s \^ \(clock prop\)} $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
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
    if {$latest ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $latest
    }
  }
  return $arrivals
}

# The latest sink arrival below a net, through buffers and clock gates
proc branch_latest {net arrivals} {
  set latest ""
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
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $latest
}

# insert_buffer times the design after every buffer, which takes about a
# second each here, so the delay chains are built in the database directly.
proc delay_pin {iterm count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr ::delay_index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
set ::delay_index 0

# Regions are balanced on global routes. On placement estimates the spine
# looked 40 to 50 ps earlier than on its routes, against 10 ps for the
# balanced tree, and the routed skew reached 75 ps. The delay buffers go
# beside the pins that they drive, so the routes stay valid.
set parasitics -placement
if {$regions} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route
  set parasitics -global_routing
}

# The target is the latest register of each clock before balancing, SRAMs
# left out, and stays fixed over the rounds.
estimate_parasitics $parasitics
foreach clock {core_clk fabric_clk} {
  set latest 0.0
  dict for {iterm time} [sink_arrivals $clock] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set latest [expr {max($latest, $time)}]
    }
  }
  set targets($clock) $latest
}

# Regions are balanced first, in three rounds, counting a delay buffer at its
# delay at SS, since one region can be 150 ps early and the TT count would
# overshoot that by half. Their delay buffers are SLVT like the spine, so
# that a padded region keeps its place at FF.
set rounds [expr {$regions ? {regions regions regions gates leaves leaves} : {gates leaves leaves}}]
foreach round $rounds {
  estimate_parasitics $parasitics
  set added 0
  set step [expr {$round eq "regions" ? $::env(CTS_REGION_DELAY_STEP_PS) : $::env(CTS_DELAY_STEP_PS)}]
  foreach clock {core_clk fabric_clk} {
    set arrivals [sink_arrivals $clock]
    set target $targets($clock)
    # Branches to move: regions, clock gates, or leaf buffers that drive only
    # sinks
    set branches {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$round eq "regions" && [regexp {^clock_region_} [$inst getName]]} {
        lappend branches [$inst findITerm A] [[$inst findITerm Y] getNet]
      } elseif {$round eq "gates" && [string match ICG* $master]} {
        lappend branches [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]
      } elseif {$round eq "leaves" && [is_buffer $inst] && [regexp {^(clock_leaf|clock_sram|clock_delay)} [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set leaf 1
        foreach iterm [$output getITerms] {
          if {$iterm ne [$output getFirstOutput] && ![dict exists $arrivals $iterm]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend branches [$inst findITerm A] $output
        }
      }
    }
    foreach {iterm net} $branches {
      set latest [branch_latest $net $arrivals]
      if {$latest eq ""} {
        continue
      }
      set count [expr {int(($target - $latest) / $step)}]
      if {$count > 0} {
        delay_pin $iterm $count [expr {$round eq "regions" ? $::env(CTS_REGION_DELAY_BUFFER) : $::env(CTS_DELAY_BUFFER)}]
        incr added $count
      }
    }
    puts [format "cts: balance %s %s: %d sinks, target %.1f ps" $round $clock [dict size $arrivals] $target]
  }
  puts "cts: balance $round: $added delay buffers"
  detailed_placement
}

# Budgets after the tree
# Port budgets follow the measured clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/7_cts_skew_pre_repair.txt
report_tns >> $reports/7_cts_skew_pre_repair.txt
report_worst_slack -max >> $reports/7_cts_skew_pre_repair.txt
report_worst_slack -min >> $reports/7_cts_skew_pre_repair.txt

# Reset removal
# Hold repair leaves removal checks alone. core_rst_n reaches the reset
# synchronizer's asynchronous pins straight from its input buffer, and in
# shift mode the tester may release it at the mean clock arrival, which left
# removal 24 ps short at SS in run R3. Delay buffers go in front of those pins
# until removal keeps its margin at both corners.
set reset_pins [get_pins u_reset_sync.*/RESETN]
if {[llength $reset_pins] == 0} {
  error "no reset synchronizer pins u_reset_sync.*/RESETN"
}
proc removal_slack {pins} {
  set worst ""
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 10 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no removal check at [get_full_name $pins]"
  }
  return $worst
}
set reset_iterms [lmap pin $reset_pins {sta::sta_to_db_pin $pin}]
set reset_delays 0
while {[set slack [removal_slack $reset_pins]] < $::env(RESET_REMOVAL_MARGIN_PS)} {
  if {$reset_delays >= 8} {
    error [format "reset removal still %.1f ps after %d delay buffers" $slack $reset_delays]
  }
  set name reset_delay_[incr reset_delays]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect [[lindex $reset_iterms 0] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $reset_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[[[lindex $reset_iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
puts [format "cts: reset removal %.1f ps after %d delay buffers" $slack $reset_delays]

# Timing repair
set area_before [rsz::design_area]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns 100
# A hold repair that runs out of buffers stops with RSZ-0060. The stage goes
# on, so that the reports show what is left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
      -max_buffer_percent $::env(HOLD_BUFFER_MAX_PCT)} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clock_level|clock_region|clock_root|clock_leaf|clock_sram|clock_trunk)} [$inst getName]]} {
    incr clock_buffers
  }
}
# Leaf reach: the farthest register or SRAM pin from its leaf driver
set reach 0.0
set reach_driver ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {^clock_(leaf|sram)_} [$inst getName]]} {
    set output [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if {$output eq "NULL"} {
    continue
  }
  lassign [iterm_center [$output getFirstOutput]] x0 y0
  foreach sink [loads $output] {
    set distance [expr {(abs([lindex $sink 1] - $x0) + abs([lindex $sink 2] - $y0)) / double($dbu)}]
    if {$distance > $reach} {
      set reach $distance
      set reach_driver [$inst getName]
    }
  }
}
set summary [open $reports/7_cts_summary.txt w]
puts $summary [format "clock buffers %d, trunk buffers %d" $clock_buffers [llength $trunk_insts]]
puts $summary [format "leaf reach %.1f um, from %s to its farthest sink" $reach $reach_driver]
puts $summary [format "hold buffers %.1f um2 of %.1f um2 standard cells (%.2f%%)" \
  $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
report_clock_skew > $reports/7_cts_skew.txt
report_tns > $reports/7_cts_slack.txt
report_worst_slack -max >> $reports/7_cts_slack.txt
report_worst_slack -min >> $reports/7_cts_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/7_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/7_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.txt
report_design_area

# Net names
# Tree nets are made with their driver's name. Read back from a SPEF, the
# inner nodes of such a net are taken for pins of that instance (STA-1652),
# which left 915 tree nets partly without parasitics in the ECO stage's
# timing of run F6, so they are renamed here.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "cts: $renamed nets renamed apart from instances"

write_db $::env(RESULTS_DIR)/7_cts.odb
