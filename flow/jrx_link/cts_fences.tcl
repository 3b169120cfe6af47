# jrx_link: fence rule of the clock tree stage (cts.tcl), in place of the one in common.tcl
#
# A cell that lies in no fence and no corridor joins the nearer fence, not the one its name picks.
# The tree builder puts some clock buffers over the SRAM stack's keep-out. By name they joined the
# far band, the legalizer moved them up to 305 um, and the registers' clock arrivals spread over
# 1.03 ns at the slow corner (report_clock_latency on the placement estimate, the tree of run
# jrx_link-route-6, second and third attempts). With this rule, on the same placement, the buffers
# moved 191 um at most, the spread was 0.63 ns, and global route read -0.193 ns of setup where it
# had read -0.525 ns (run jrx_link-route-7).
proc link_join_fences {rule} {
  global link_south_pattern
  set block [ord::get_db_block]
  set fences {}
  foreach band {south north} {
    lappend fences [$block findGroup $band] [lindex [[$block findRegion $band] getBoundaries] 0]
  }
  set corridors {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend corridors [$blockage getBBox] }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set group [expr {[regexp $link_south_pattern [$inst getName]] ? [lindex $fences 0] : [lindex $fences 2]}]
    if {$rule eq "location"} {
      lassign [$inst getLocation] x y
      set inside 0
      foreach box $corridors {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1; set group "" }
      }
      set best Inf
      foreach {fence box} $fences {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set d [expr {hypot($dx, $dy)}]
        if {$d == 0} { set group $fence; set inside 1; break }
        if {!$inside && $d < $best} { set best $d; set group $fence }
      }
    }
    if {$group eq ""} continue
    $group addInst $inst
    incr joined
  }
  return $joined
}
