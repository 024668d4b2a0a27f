# Bad input for the floorplan check: lane 1's LAG moved 1 um east of its place
read_db $::env(MOVE_ODB)
set moved ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^lanes\\?\[1\\?\]\.u_lane\.u_lag\.} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no LAG macro of lane 1 in $::env(MOVE_ODB)"
}
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 1000}] $y
$moved setPlacementStatus LOCKED
write_db $::env(MOVED_ODB)
