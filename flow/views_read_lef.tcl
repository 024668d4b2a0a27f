# Reads the abstract back and compares it with the die, the pin order and the
# layer plan: signal pins as placed, supply pins on M8 and M9, blockages on M1
# to M7 only
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_DIR)/eif.lef

set errors {}
set master [[ord::get_db] findMaster eif]
if {$master eq "NULL"} {
  puts "lef: FAIL, no macro eif in $::env(VIEWS_DIR)/eif.lef"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Size against the die of the routed block
set def [open $::env(RESULTS_DIR)/6_final.def]
set die ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
    set die [list $width $height]
    break
  }
}
close $def
if {$die eq ""} {
  lappend errors "no DIEAREA in $::env(RESULTS_DIR)/6_final.def"
} elseif {$die ne [list [$master getWidth] [$master getHeight]]} {
  lappend errors "size [$master getWidth] x [$master getHeight], die $die"
}
if {[$master getType] ne "BLOCK"} {
  lappend errors "class [$master getType], not BLOCK"
}

# Signal pins against the pin order
set file [open $::env(VIEWS_DIR)/pin_order.csv]
set placed {}
foreach line [lrange [lsearch -all -inline -not [split [read -nonewline $file] "\n"] "#*"] 1 end] {
  lassign [split $line ,] edge order port layer x y width
  dict set placed $port [list $layer $x $y $width]
}
close $file
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
  switch [$mterm getSigType] {
    POWER - GROUND {
      if {$layers ne {M8 M9}} {
        lappend errors "supply pin $name on [join $layers {, }], not M8 and M9"
      }
    }
    default {
      incr signals
      if {![dict exists $placed $name]} {
        lappend errors "pin $name is not in the pin order"
        continue
      }
      if {[llength $boxes] != 1} {
        lappend errors "pin $name has [llength $boxes] shapes"
        continue
      }
      set box [lindex $boxes 0]
      set shape [list $layers \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]] \
        [format %.3f [expr {min([$box getDX], [$box getDY]) / double($dbu)}]]]
      if {$shape ne [dict get $placed $name]} {
        lappend errors "pin $name at $shape, pin order [dict get $placed $name]"
      }
    }
  }
}
if {$signals != [dict size $placed]} {
  lappend errors "$signals signal pins, [dict size $placed] in the pin order"
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    lappend errors "no supply pin $supply"
  }
}

# Blockages on the routing layers
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend errors "blockages on [join $blocked {, }], expected M1 to M7"
}

foreach error [lrange $errors 0 19] {
  puts "lef: $error"
}
if {[llength $errors]} {
  puts "lef: FAIL, [llength $errors] differences"
  exit 1
}
puts [format "lef: PASS, eif %.3f x %.3f um, %d signal pins as in the pin order, VDD and VSS on M8 and M9, blockages M1 to M7" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $signals]
