# Power grid: M1/M2 rails, M5 to M7 straps, the chip's M8/M9 grid with the supply pins
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(RESULTS_DIR)/4_pins.odb

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 runs at half the M6 pitch for the short rows between the SRAMs. At 5.4 um
# a row end there could lie 3 um past its last strap, and that stretch of rail
# carried half of the block's worst drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants cuts further apart than pdngen's default arrays on V6
# to V8, which it only reports at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs bring their supplies as M4 stripes across the macro, which the
# core grid's M5 straps cross and connect to.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256} \
  -halo [lrepeat 4 $::env(MACRO_HALO_UM)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every instance on both supplies
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "supply pins left open: [lrange $open 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/5_pdn.odb
