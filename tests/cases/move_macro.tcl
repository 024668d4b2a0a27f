# Bad input for the floorplan check: lane 1's LAG moved 1 um east of its place
read_db $::env(MOVE_ODB)
set inst [[ord::get_db_block] findInst {lanes[1].u_lane.u_lag.bank[0].sram.u_sram.macro}]
if {$inst eq "NULL"} {
  error "no LAG macro of lane 1 in $::env(MOVE_ODB)"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 1000}] $y
write_db $::env(MOVED_ODB)
