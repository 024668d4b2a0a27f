# ECO procs for new cells and their wires: snapshot, legalization, cleared and joined wires, route session

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Pins of every net before the edits
proc take_snapshot {} {
  set ::nets_before {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::nets_before [$net getName] [net_pins $net]
    }
  }
}

# Legalization
# Only the new cells move: every other placed cell is locked while the
# placer runs and released after.
proc legalize_new_cells {added} {
  set new {}
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set locked {}
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  foreach inst $locked {
    if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  if {$moved} {
    error "$moved unchanged cells moved in legalization"
  }
}

# Kept wires over new cells
# The incremental router does not move a kept M1 or M2 wire, or a via down to
# M2, that crosses a new cell and holds the track its pins need, so such nets
# are routed again as well.
proc bin_new_cells {added} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [[[ord::get_db_tech] findLayer M2] getPitch]
  set ::bin_size [expr {2 * $dbu}]
  set ::bins {}
  foreach inst $added {
    set box [$inst getBBox]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $cell x0 y0 x1 y1
    for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
      for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
        dict lappend ::bins $i,$j $cell
      }
    }
  }
}

proc overlaps_new_cell {x0 y0 x1 y1} {
  lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] \
    x0 x1 y0 y1
  for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
    for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
      if {![dict exists $::bins $i,$j]} {
        continue
      }
      foreach cell [dict get $::bins $i,$j] {
        lassign $cell cx0 cy0 cx1 cy1
        if {$x0 <= $cx1 && $x1 >= $cx0 && $y0 <= $cy1 && $y1 >= $cy0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc low_shape_over_new_cell {net decoder} {
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $layer in {M1 M2} && [overlaps_new_cell {*}$previous {*}$point]} {
          return 1
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {$previous ne "" && $bottom in {M1 M2} && [overlaps_new_cell {*}$previous {*}$previous]} {
          return 1
        }
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
  }
  return 0
}

# Kept wires cut inside their own pins
# The router writes a wire that crosses a worker's edge as two pieces that
# meet on that gcell line. Where they meet inside a pin of their own net, the
# next route gives the pin to the worker on the near side, and when every
# access point of the pin lies beyond the line that worker stops with
# DRT-1231, as u_ahb_slave.rdata[18]/SE did in each ECO route of release
# 1.0. The two pieces are joined into one segment again, over the same metal,
# and a cut end there with no piece to join takes the whole wire. Routing
# such a net again instead costs hold: the new route of the buffered
# ahb_hwdata[12] net left ten fabric registers up to 23 ps short of hold at
# FF in a trial.

proc wire_records {net decoder} {
  set records {}
  set record ""
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_END_DECODE} {
      if {$record ne ""} {
        lappend records $record
      }
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set record [dict create layer [$decoder getLayer] type [$decoder getWireType] \
        rule NULL points {}]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      dict set record rule [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      dict lappend record points [list {*}[lrange [$decoder getPoint] 0 1] -1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict lappend record points [lrange [$decoder getPoint_ext] 0 2]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set record via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # getRect takes references, which Tcl cannot pass; the four offsets
      # are the data of the opcode and of the three after it.
      set wire [$net getWire]
      set index [$decoder getJunctionId]
      set rect {}
      for {set i $index} {$i < $index + 4} {incr i} {
        lappend rect [$wire getData $i]
      }
      dict set record rect $rect
    } else {
      error "wire of [$net getName]: opcode $op is not handled"
    }
  }
  return $records
}

proc write_wire_records {net records} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach record $records {
    if {[dict get $record rule] ne "NULL"} {
      $encoder newPath [dict get $record layer] [dict get $record type] [dict get $record rule]
    } else {
      $encoder newPath [dict get $record layer] [dict get $record type]
    }
    foreach point [dict get $record points] {
      lassign $point x y ext
      if {$ext < 0} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
    }
    if {[dict exists $record via]} {
      $encoder addTechVia [dict get $record via]
    }
    if {[dict exists $record rect]} {
      $encoder addRect {*}[dict get $record rect]
    }
  }
  $encoder end
}

# Segment records only: two points on one track
proc is_segment {record} {
  return [expr {[llength [dict get $record points]] == 2 && ![dict exists $record via]
    && ![dict exists $record rect]}]
}

# Index of another segment on the same layer and track with an end at x y,
# or -1
proc far_piece {records skip layer x y horizontal} {
  set index 0
  foreach record $records {
    if {$index != $skip && [is_segment $record] && [dict get $record layer] eq $layer} {
      lassign [dict get $record points] p q
      if {$horizontal == ([lindex $p 1] == [lindex $q 1])} {
        foreach end [list $p $q] {
          if {[lindex $end 0] == $x && [lindex $end 1] == $y} {
            return $index
          }
        }
      }
    }
    incr index
  }
  return -1
}

# One segment from a and b, which meet end to end, with their outer ends
proc joined_piece {a b} {
  set points [concat [dict get $a points] [dict get $b points]]
  set horizontal [expr {[lindex $points 0 1] == [lindex $points 1 1]}]
  set axis [expr {$horizontal ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  return [dict replace $a points [list [lindex $points 0] [lindex $points end]]]
}

# Whether a segment of the net ends, cut, on a gcell line inside its pins
proc has_cut_in_pin {net decoder shapes grid_lines} {
  $decoder begin [$net getWire]
  set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_END_DECODE} {
      if {[llength $points] == 2 && [dict exists $shapes $layer]} {
        lassign $points p q
        set horizontal [expr {[lindex $p 1] == [lindex $q 1]}]
        foreach end $points {
          lassign $end x y ext
          if {$ext != 0 || ![dict exists $grid_lines [expr {$horizontal ? "x,$x" : "y,$y"}]]} {
            continue
          }
          foreach shape [dict get $shapes $layer] {
            lassign $shape x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              return 1
            }
          }
        }
      }
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        return 0
      }
      set layer [[$decoder getLayer] getName]
      set points {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend points [list {*}[lrange [$decoder getPoint] 0 1] -1]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint_ext] 0 2]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_RECT} {
      set points {x x x}
    }
  }
}

proc join_cut_pieces {net decoder grid_lines} {
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![has_cut_in_pin $net $decoder $shapes $grid_lines]} {
    return 0
  }
  set records [wire_records $net $decoder]
  set joined 0
  set found 1
  while {$found} {
    set found 0
    set index 0
    foreach record $records {
      set layer [[dict get $record layer] getName]
      if {[is_segment $record] && [dict exists $shapes $layer]} {
        lassign [dict get $record points] p q
        set horizontal [expr {[lindex $p 1] == [lindex $q 1]}]
        foreach end [list $p $q] {
          lassign $end x y ext
          if {$ext != 0 || ![dict exists $grid_lines [expr {$horizontal ? "x,$x" : "y,$y"}]]} {
            continue
          }
          foreach shape [dict get $shapes $layer] {
            lassign $shape x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
              continue
            }
            set other [far_piece $records $index [dict get $record layer] $x $y $horizontal]
            if {$other < 0} {
              return -1
            }
            set piece [joined_piece $record [lindex $records $other]]
            set records [lreplace $records [expr {max($index, $other)}] [expr {max($index, $other)}]]
            set records [lreplace $records [expr {min($index, $other)}] [expr {min($index, $other)}] $piece]
            incr joined
            set found 1
            break
          }
          if {$found} {
            break
          }
        }
      }
      if {$found} {
        break
      }
      incr index
    }
  }
  if {$joined} {
    write_wire_records $net $records
  }
  return $joined
}

# Gcell grid lines, as keys x,X and y,Y
proc gcell_lines {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set lines {}
  foreach x [$grid getGridX] {
    dict set lines x,$x 1
  }
  foreach y [$grid getGridY] {
    dict set lines y,$y 1
  }
  return $lines
}

# Wires to route again: nets whose pins changed, kept wires over the new
# cells and, with join_cuts, cut ends inside their own pins that can't be
# joined. Sets rerouted and counts.
proc clear_wires {added {join_cuts 1}} {
  set block [ord::get_db_block]
  set ::rerouted {}
  set ::counts [dict create pins 0 over 0 cut 0 joined 0]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::rerouted $net
      dict incr ::counts pins
    }
  }

  bin_new_cells $added
  set grid_lines [gcell_lines]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[low_shape_over_new_cell $net $decoder]} {
      dict incr ::counts over
    } elseif {!$join_cuts} {
      continue
    } else {
      set joined [join_cut_pieces $net $decoder $grid_lines]
      if {$joined > 0} {
        puts "eco: [$net getName] was cut on a gcell line inside its own pin, joined"
        dict incr ::counts joined
        continue
      } elseif {$joined == 0} {
        continue
      }
      puts "eco: [$net getName] ends cut inside its own pin, rerouting it"
      dict incr ::counts cut
    }
    odb::dbWire_destroy [$net getWire]
    lappend ::rerouted $net
  }
  puts [format "eco: %d nets to route: %d with changed pins, %d over new cells, %d cut inside their pins;\
    %d cut wires joined" [llength $::rerouted] {*}[dict values $::counts]]
}

# Detailed route
# The 1.0 ECO stage's route session runs on the written database, in a folder
# of its own, and stops at the 16th pass as the ECO stage's does. A pin
# without an access point (DRT-1231) stops it; that net's wire then goes too
# and the route runs again. Returns the number of attempts.
proc route_written {output name} {
  set block [ord::get_db_block]
  set route_dir $::env(RESULTS_DIR)/$name
  set reports $::env(REPORTS_DIR)/$name
  file mkdir $route_dir $reports
  set placed $route_dir/placed.odb
  set blockers $route_dir/blockers.txt
  # The detailed router routes a net without a wire only along its guides,
  # and skips one that has none without a word.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has neither a wire nor guides"
    }
  }
  set attempts 0
  while {1} {
    incr attempts
    write_db $placed
    file delete $blockers
    set route_env [list RESULTS_DIR=$route_dir REPORTS_DIR=$reports ECO_ROUTE_ODB=$placed \
      ECO_ROUTE_NETS=$blockers ECO_ROUTE_ATTEMPT=$attempts \
      ECO_ROUTE_END_ITERATION=[expr {min($::env(DRT_END_ITERATION), 16)}]]
    if {![catch {exec env {*}$route_env openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
          $::env(FLOW_DIR)/eco_route.tcl >@ stdout 2>@ stderr}]} {
      break
    }
    if {![file exists $blockers] || $attempts >= 3} {
      error "ECO route failed, see $reports/9_eco_droute_$attempts.log"
    }
    set channel [open $blockers]
    foreach net_name [split [string trim [read $channel]] \n] {
      set net [$block findNet $net_name]
      puts "eco: $net_name stopped the router, rerouting it"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::rerouted $net
    }
    close $channel
  }
  file rename -force $route_dir/9_eco.odb $output
  file delete $placed $blockers
  return $attempts
}
