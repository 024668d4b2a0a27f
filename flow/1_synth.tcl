# Synthesis of eif to ASAP7 at the slow corner
yosys -import

set libs $::env(LIB_COPY_DIR)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Cell and SRAM views, as black boxes
set logic_libs [lsort [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib]]
set flop_lib [lindex [glob $libs/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
foreach file [concat $logic_libs $flop_lib] {
  read_liberty -lib $file
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# RTL
# read_slang elaborates at once, so the lane count is given here and not by
# hierarchy -chparam, which only reaches modules that are not yet elaborated.
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN) -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Generic synthesis
synth -top $::env(DESIGN) -flatten -noabc
opt -purge

# Register names
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# A register that drives a port through an inverter takes the port's name,
# which makes the SPEF's port nodes read as instance pins. Such registers get
# a _reg after their base name.
tee -q -o $results/1_synth_ports.txt select -list x:*
tee -q -o $results/1_synth_flops.txt select -list t:*DFF*
set ports {}
foreach line [split [read [set file [open $results/1_synth_ports.txt]]] \n] {
  if {[regexp {^[^/]+/(.+)$} $line -> name]} {
    lappend ports $name
  }
}
close $file
set renamed 0
yosys cd $::env(DESIGN)
foreach line [split [read [set file [open $results/1_synth_flops.txt]]] \n] {
  if {[regexp {^[^/]+/(([^\[]+)(\[[0-9]+\])?)$} $line -> name base index] && $base in $ports} {
    yosys rename $name ${base}_reg$index
    incr renamed
  }
}
close $file
yosys cd ..
puts "synth: $renamed registers renamed apart from their ports"

# Flops
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Logic
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
# ABC gets the logic views alone: with the flop view among them, its merged
# library came out without inverters and buffers, and the mapper crashed.
set liberty {}
foreach file $logic_libs {
  lappend liberty -liberty $file
}
setundef -zero
set abc_dont_use $dont_use
foreach pattern $::env(ABC_DONT_USE) {
  lappend abc_dont_use -dont_use $pattern
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty {*}$abc_dont_use

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $reports/1_synth_check.txt check -mapped
tee -o $reports/1_synth_stat.txt stat {*}$liberty -liberty $flop_lib -liberty $platform/lib/NLDM/fakeram_256x64.lib -liberty $platform/lib/NLDM/fakeram_256x128.lib -liberty $platform/lib/NLDM/fakeram7_64x256.lib
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
