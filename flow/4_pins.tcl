# Pins by edge: descriptors west, merged descriptors east, AHB north, scan south
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/3_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set lanes $::env(LANES)

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm_name]
    } elseif {[scan $bterm_name "$name\[%d\]" index] == 1} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bit_range {name low count} {
  return [lrange [port_bits $name] $low [expr {$low + $count - 1}]]
}

# Spreads an ordered list evenly over intervals {{from to} ...} of one edge,
# low coordinate first, in proportion to their length, on the layer's tracks.
proc place_along {edge pins intervals} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_name [expr {$edge in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set grid [$block findTrackGrid $layer]
  set offset [expr {double([lindex [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}] 0]) / $dbu}]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set total 0.0
  foreach interval $intervals {
    set total [expr {$total + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set start 0
  set length 0.0
  foreach interval $intervals {
    lassign $interval from to
    set length [expr {$length + $to - $from}]
    set end [expr {int(round([llength $pins] * $length / $total))}]
    set group [lrange $pins $start [expr {$end - 1}]]
    set step [expr {($to - $from) / max(1, [llength $group])}]
    set index 0
    foreach pin $group {
      set along [expr {$from + ($index + 0.5) * $step}]
      set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
      switch $edge {
        west {set location [list 0 $along]}
        east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
        south {set location [list $along 0]}
        north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      }
      set size [expr {$edge in {west east} ? [list 0.2 $width] : [list $width 0.2]}]
      place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      incr index
    }
    set start $end
  }
}

# Edge stretches free of macros, pin channels left out. A channel is the gap
# between a mirrored macro and the R0 macro east of it, which face each other.
proc free_along {row_y} {
  upvar core_left core_left core_right core_right dbu dbu
  set halo $::env(MACRO_HALO_UM)
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $row_y * $dbu || [$box yMax] < $row_y * $dbu} continue
    lappend spans [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box xMax]) / $dbu + $halo}] [$inst getOrient]]
  }
  set free {}
  set x $core_left
  set previous ""
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to orientation
    if {$from - $x > 2.0 && !($previous eq "MY" && $orientation eq "R0")} {
      lappend free [list $x $from]
    }
    set x [expr {max($x, $to)}]
    set previous $orientation
  }
  if {$core_right - $x > 2.0} {
    lappend free [list $x $core_right]
  }
  return $free
}

# West edge
# Both clock and reset enter at the southwest corner, and each lane's link
# lies beside its own macro row.
set middle [expr {($core_bottom + $core_top) / 2}]
place_along west {core_clk core_rst_n} [list [list $core_bottom [expr {$core_bottom + 2}]]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [list [lindex [port_bits in_valid] $lane] [lindex [port_bits in_ready] $lane] {*}[bit_range in_desc [expr {96 * $lane}] 96]]
  set low [expr {$core_bottom + 8 + $lane * ($core_top - $core_bottom - 8) / $lanes}]
  set high [expr {$core_bottom + 8 + ($lane + 1) * ($core_top - $core_bottom - 8) / $lanes - 2}]
  place_along west $pins [list [list $low $high]]
}

# East edge
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [list [lindex [port_bits out_valid] $lane] [lindex [port_bits out_mtu_exceeded] $lane] \
    [lindex [port_bits out_parity_error] $lane] {*}[bit_range out_desc [expr {256 * $lane}] 256]]
  set low [expr {$core_bottom + 1 + $lane * ($core_top - $core_bottom) / $lanes}]
  set high [expr {$core_bottom + ($lane + 1) * ($core_top - $core_bottom) / $lanes - 1}]
  place_along east $pins [list [list $low $high]]
}

# North edge
# fabric_clk sits in the middle of the AHB pins, above the slave.
set ahb_inputs [concat [port_bits fabric_rst_n] [port_bits ahb_hsel] [port_bits ahb_hready] [port_bits ahb_htrans] \
  [port_bits ahb_hwrite] [port_bits ahb_hsize] [port_bits ahb_haddr] [port_bits ahb_hwdata]]
set ahb_outputs [concat [port_bits ahb_hrdata] [port_bits ahb_hreadyout] [port_bits ahb_hresp] [port_bits irq]]
set north [concat $ahb_inputs [port_bits fabric_clk] $ahb_outputs]
# They stand over the gap in the northern macro row, which holds the slave and
# the access engine.
set gaps {}
foreach interval [free_along [expr {$core_top - 1}]] {
  lassign $interval from to
  if {$from > $core_left + 0.5 && $to < $core_right - 0.5} {
    lappend gaps $interval
  }
}
if {![llength $gaps]} {
  error "no gap in the northern macro row for the AHB pins"
}
place_along north $north $gaps

# South edge
# Scan pins stay 30 um clear of the clock entry, chain k west of chain k+1,
# so that placement order can give each chain its own stripe.
set south [concat [port_bits scan_en] [port_bits test_mode]]
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  lappend south $scan_in $scan_out
}
set intervals {}
foreach interval [free_along [expr {$core_bottom + 1}]] {
  lassign $interval from to
  set from [expr {max($from, $core_left + 30)}]
  if {$to - $from > 2.0} {
    lappend intervals [list $from $to]
  }
}
place_along south $south $intervals

# Pin order
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    error "port [$bterm getName] has no pin"
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  set width [expr {min([$box getDX], [$box getDY])}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } else {
    error "port [$bterm getName] is not on the die edge"
  }
  lappend rows [list $edge $along [$bterm getName] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($width) / $dbu}]]
}
set file [open $::env(RESULTS_DIR)/pin_order.csv w]
puts $file "# Generated by flow/4_pins.tcl: every port's edge, order along it, layer, pin centre and width"
puts $file "edge,order,port,layer,x_um,y_um,width_um"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y width
    puts $file [format "%s,%d,%s,%s,%.3f,%.3f,%.3f" $edge $order $name $layer $x $y $width]
    incr order
  }
}
close $file

write_db $::env(RESULTS_DIR)/4_pins.odb
