# A jrx_link database with lane b's data SRAM mirrored like lane a's, which check_floorplan must refuse.
# LINK_CHECK_DB names the good database and LINK_BAD_DB the copy to write.

read_db $::env(LINK_CHECK_DB)
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    incr turned
    break
  }
}
if {!$turned} {
  error "no SRAM in R0 to turn"
}
write_db $::env(LINK_BAD_DB)
