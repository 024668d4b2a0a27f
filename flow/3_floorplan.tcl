# Floorplan: fixed outline, macro rows, taps
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/2_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2 in %d" $cell_area $macro_area [llength $macros]]

# Outline
# The outline was sized at RTL freeze from the utilization target and is
# fixed since, so that a change in synthesis can't move it.
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / $::env(TAP_DISTANCE_UM)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) + 100.0 * $tap_share}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% with taps" \
  $core_width $core_height $die_width $die_height $utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro slots
# Lane, level and bank come from the instance name, and the level must agree
# with the macro's size.
proc macro_slot {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {lanes?[^0-9]*([0-9]+)} $name -> lane]} {
    error "no lane in macro name $name"
  }
  if {![regexp -nocase {(vrf|vlan|lag|port)} $name -> level]} {
    error "no table level in macro name $name"
  }
  set level [string tolower $level]
  set bank 0
  regexp {bank[^0-9]*([0-9]+)} $name -> bank
  set expected [dict get {vrf fakeram_256x64 vlan fakeram_256x64 lag fakeram_256x128 port fakeram7_64x256} $level]
  if {$master ne $expected} {
    error "macro $name is a $master, expected $expected for level $level"
  }
  return [list $lane $level $bank]
}

set slots {}
foreach inst $macros {
  set slot [macro_slot $inst]
  if {[dict exists $slots $slot]} {
    error "two macros in slot $slot"
  }
  dict set slots $slot $inst
}

# Macro rows
# One row a lane in data-flow order, lane 0 on the south edge, the last lane
# on the north edge and a middle lane centred between them. Pairs face each
# other across a pin channel, the west one mirrored, and stand back to back
# with the next pair. The VRF and VLAN pairs leave a gap that holds the VLAN
# address logic in every row and the AHB slave below the north pins.
set lanes $::env(LANES)
if {$lanes < 2 || $lanes > 3} {
  error "the macro row plan is drawn for two or three lanes, not $lanes"
}
set straight {{vrf 0} {vrf 1} {vrf 2} {vrf 3} {vlan 0} {vlan 1} {lag 0} {port 0}}
set swapped {{vrf 0} {vrf 1} {vrf 2} {vrf 3} {vlan 0} {vlan 1} {port 0} {lag 0}}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# LAG stagger
# The 84 um LAGs reach into the neighbouring row. Odd lanes swap LAG and port,
# so the outer LAGs share one column and the middle LAG falls beside the outer
# ports, which only touch its row's band above and below. The outer LAGs are
# apart in y when the core is taller than two LAGs. The middle row's last pair
# then moves east by one LAG width and a channel, which leaves the outer LAGs'
# pins their own channel up to the middle port's back and puts the middle LAG
# a channel east of the outer ports. Every gap in a row is then a pin channel
# or a flush back, so no short row is cut off without a tap.
set channel $::env(PIN_CHANNEL_UM)
lassign [macro_size [dict get $slots {0 lag 0}]] lag_width lag_height
set stagger [expr {$lanes > 2 ? $lag_width + $channel : 0.0}]
if {$lanes > 2 && $core_height < 2 * $lag_height + 2 * $::env(MACRO_HALO_UM)} {
  error [format "core %.1f um tall cannot stack the outer LAGs of %.1f um" $core_height $lag_height]
}

set row_width [expr {4 * $channel + $stagger}]
foreach level_bank $straight {
  set row_width [expr {$row_width + [lindex [macro_size [dict get $slots [list 0 {*}$level_bank]]] 0]}]
}
set spare [expr {$core_width - $row_width}]
if {$spare < 0} {
  error "macro row of $row_width um does not fit a core $core_width um wide"
}
# Ingress logic at the west end, merge and the output registers at the east end
set west_end [expr {0.25 * $spare}]
set level_gap [expr {0.35 * $spare}]
puts [format "floorplan: west end %.1f um, VRF to VLAN gap %.1f um, LAG stagger %.1f um" $west_end $level_gap $stagger]

# Macro pins on M4 land on the M4 and M5 tracks when the origin is on 48 nm.
# Rounding up keeps flush backs from overlapping.
set grid 0.048
set core_top [expr {$margin + $core_height}]
set core_middle [expr {$margin + $core_height / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set row [expr {$lane % 2 ? $swapped : $straight}]
  set x [expr {$margin + $west_end}]
  set position 0
  foreach level_bank $row {
    set inst [dict get $slots [list $lane {*}$level_bank]]
    lassign [macro_size $inst] width height
    if {$lane == 0} {
      set y [expr {$grid * ceil($margin / $grid)}]
    } elseif {$lane == $lanes - 1} {
      set y [expr {$grid * floor(($core_top - $height) / $grid)}]
    } else {
      set y [expr {$grid * round(($core_middle - $height / 2) / $grid)}]
      if {$position == 6} {
        set x [expr {$x + $stagger}]
      }
    }
    set orientation [expr {$position % 2 == 0 ? "MY" : "R0"}]
    set x_grid [expr {$grid * ceil($x / $grid - 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x_grid $y] -orientation $orientation
    set x [expr {$x_grid + $width}]
    if {$position % 2 == 0} {
      set x [expr {$x + $channel}]
    } elseif {$position == 3} {
      set x [expr {$x + $level_gap}]
    }
    incr position
  }
}

# Macro spacing
# Macros beside each other are flush or a full channel apart.
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend placed [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}
foreach first $placed {
  foreach second $placed {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0 || $ay1 <= $by0 || $by1 <= $ay0} continue
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    if {$gap < -0.001 || ($gap > 0.05 && $gap < $channel - 0.1)} {
      error [format "macros %s and %s stand %.2f um apart" $name_a $name_b $gap]
    }
  }
}

# Taps and row cuts
# The halo keeps rows off the macro edges, which also gives the macro pins
# room on M1 to M3.
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_UM) \
  -halo_width_y $::env(MACRO_HALO_UM)

# Rows without a tap
# Rows are counted by segment, since a short one beside a macro can end up
# with neither tap nor endcap.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend bare [format "%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
puts "floorplan: [llength [$block getRows]] row segments, [llength $bare] without a tap"
if {[llength $bare]} {
  error "row segments without a tap, starting at [lrange $bare 0 9]"
}

write_db $::env(RESULTS_DIR)/3_floorplan.odb
