# ECO views: func and shift at SS and FF as four scenes of one timer

set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set_thread_count $::env(NUM_THREADS)

# Physical views
# The LEFs are those of platform.tcl, which is not sourced here. Its
# define_corners leaves two scenes in the default mode, and once modes are
# made the timer crashes on them (LumpedCapDelayCalc::findParasitic).
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Timing views
# The SRAMs have a typical view only, which every scene shares.
suppress_message STA 1212
proc corner_libraries {process} {
  set files {}
  foreach vt $::env(SYNTH_VT) {
    lappend files {*}[lsort [glob $::env(LIB_COPY_DIR)/asap7sc7p5t_*_${vt}_${process}_*.lib]]
  }
  return $files
}
foreach process {SS FF} {
  foreach file [corner_libraries $process] {
    read_liberty $file
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Scenes on one extraction
# Each scene reads the SPEF under its own name. The modes exist before the
# scenes, and each SDC is read with a scene of its mode as the command scene:
# read_sdc -mode alone put both files into the last mode made.
set scene_modes {func shift}
set scene_corners {slow SS fast FF}
proc scene_names {} {
  set names {}
  foreach mode $::scene_modes {
    foreach {corner process} $::scene_corners {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

proc define_eco_scenes {spef} {
  foreach mode $::scene_modes {
    set_mode $mode
  }
  foreach scene [scene_names] {
    read_spef -name $scene $spef
  }
  foreach mode $::scene_modes {
    foreach {corner process} $::scene_corners {
      set libraries [corner_libraries $process]
      foreach macro $::macros {
        lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef ${mode}_$corner
    }
  }
}

proc read_mode_sdc {mode file} {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  # The port-budget helper refuses a second input delay with a reference pin
  # on a port. Its record is of the mode read before, so it starts empty.
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc -mode $mode $file
}

# Wire RC for the nets that repair changes, as set_flow_rc in platform.tcl
proc set_eco_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}
