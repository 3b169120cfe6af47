# Copies CHECK_DB to BAD_DB with the easternmost macro 30 um further east

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set east ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} { set east $inst }
}
lassign [$east getLocation] x y
set status [$east getPlacementStatus]
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 30000}] $y
$east setPlacementStatus $status
puts "moved [$east getName] 30 um east"
write_db $::env(BAD_DB)
