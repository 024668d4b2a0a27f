# Reads the netlist back with the kit's views, then each corner's SPEF onto it
source $::env(FLOW_DIR)/platform.tcl

set views $::env(VIEWS_DIR)
set errors {}
read_verilog $views/eif.v
link_design eif

# Netlist against the routed block
set file [open $::env(VIEWS_WORK)/eif_netlist.txt]
set expected [read -nonewline $file]
close $file
set found [list instances [llength [get_cells *]] ports [llength [get_ports *]]]
if {$found ne $expected} {
  lappend errors "netlist has $found, the routed block $expected"
}
set unmapped [lsearch -all -inline [lmap cell [get_cells *] {expr {[$cell liberty_cell] eq "NULL" ? [get_full_name $cell] : ""}}] ?*]
if {[llength $unmapped]} {
  lappend errors "[llength $unmapped] instances without a Liberty cell, such as [lindex $unmapped 0]"
}
puts "netlist: [dict get $found instances] instances, [dict get $found ports] ports"

# Parasitics
# A driver may lack parasitics only where its net has no load, such as a clock
# tree's dummy loads and an unread input. Partial parasitics are accepted only
# on nets that share their name with an instance, which the extractor cannot
# tell apart (the output flops named after the out_desc ports); those are
# counted in the log.
proc driver_net {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "no port $name"
    }
    return [$port getNet]
  }
  set found [$block findInst $instance]
  if {$found eq "NULL"} {
    set found [$block findInst [regsub -all {([][])} $instance {\\\1}]]
  }
  if {$found eq "NULL"} {
    error "no instance $instance"
  }
  return [[$found findITerm $pin] getNet]
}

proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Instance names from the Verilog reader keep their escapes.
set block [ord::get_db_block]
set instance_names [dict create]
foreach instance [$block getInsts] {
  dict set instance_names [string map {\\ ""} [$instance getName]] 1
}
foreach tag {ss ff} corner {slow fast} {
  set spef $views/eif_$tag.spef
  set file [open $spef]
  set header [read $file 2000]
  close $file
  if {![regexp {\*DESIGN\s+"eif"} $header]} {
    lappend errors "$spef does not name the design eif"
    continue
  }
  read_spef -name $tag -corner $corner $spef
  set annotation $::env(VIEWS_WORK)/annotation_$tag.txt
  report_parasitic_annotation -name $tag -report_unannotated > $annotation
  set file [open $annotation]
  set report [read $file]
  close $file
  set kind ""
  set headings 0
  set counts [dict create unannotated 0 partial 0 clash 0]
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set kind unannotated
      incr headings
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set kind partial
      incr headings
    } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $kind ne ""} {
      set net [driver_net $driver]
      dict incr counts $kind
      if {$kind eq "unannotated" && [has_load $net]} {
        lappend errors "$tag: driver $driver has loads and no parasitics"
      } elseif {$kind eq "partial"} {
        if {$net ne "NULL" && [dict exists $instance_names [string map {\\ ""} [$net getName]]]} {
          dict incr counts clash
        } else {
          lappend errors "$tag: driver $driver has partial parasitics"
        }
      }
    } elseif {[string trim $line] ne ""} {
      lappend errors "$tag: annotation report line not understood: $line"
    }
  }
  if {$headings != 2} {
    lappend errors "$tag: annotation report not understood"
  }
  puts "spef $tag: [dict get $counts unannotated] drivers without parasitics and without loads,\
    [dict get $counts partial] with partial parasitics, [dict get $counts clash] of them on nets named like an instance"
}

foreach error [lrange $errors 0 19] {
  puts "netlist: $error"
}
if {[llength $errors]} {
  puts "netlist and spef: FAIL, [llength $errors] errors"
  exit 1
}
puts "netlist and spef: PASS"
