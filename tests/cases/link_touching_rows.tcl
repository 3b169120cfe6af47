# A jrx_link database with lane a's SRAMs lowered onto lane b's, so that the two rows touch, which
# check_floorplan must refuse. LINK_CHECK_DB names the good database and LINK_BAD_DB the copy to write.

read_db $::env(LINK_CHECK_DB)
set block [ord::get_db_block]
set top_b {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} { lappend top_b [[$inst getBBox] yMax] }
}
set lowered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MX"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [lindex [lsort -integer $top_b] end]
  $inst setPlacementStatus FIRM
  incr lowered
}
if {!$lowered} {
  error "no mirrored SRAM to lower"
}
write_db $::env(LINK_BAD_DB)
