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

# A clock buffer whose loads all lie on one side of the SRAM stack goes to the middle of its loads,
# before it joins a band. The tree builder places a buffer between its loads and its driver, so
# some buffers land in the far band although they drive only registers of the near one, and the
# registers behind them see a long clock wire: 216 ps of clock slew at the typical corner on
# u_read_b (sign-off of run jrx_link-route-7). One call moves the buffers whose loads are all
# placed; a parent follows its children in the next call, so the caller repeats it a few times.
# On the placement of run jrx_link-route-7 this left 1 of 15 buffers across the stack.
proc link_clock_to_loads {} {
  set block [ord::get_db_block]
  set stack_bottom Inf; set stack_top -Inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
    set stack_top [expr {max($stack_top, [$box yMax])}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    # The tree builder's dummy loads (clkload*, output open) sit beside the buffer that they
    # load and follow it, so they count for no side.
    set loads {}
    set dummies {}
    foreach pin [[$out getNet] getITerms] {
      if {$pin eq $out} continue
      set load_out [[$pin getInst] findITerm X]
      if {$load_out ne "NULL" && [$load_out getNet] eq "NULL"} {
        lappend dummies [$pin getInst]
      } else {
        lappend loads $pin
      }
    }
    if {![llength $loads]} continue
    set ys [lmap pin $loads { lindex [[$pin getInst] getLocation] 1 }]
    set north [llength [lmap y $ys { if {$y >= $stack_top} { set y } else continue }]]
    set south [llength [lmap y $ys { if {$y <= $stack_bottom} { set y } else continue }]]
    lassign [$inst getLocation] x y
    set side [expr {$y >= $stack_top ? "N" : ($y <= $stack_bottom ? "S" : "M")}]
    if {($north == [llength $ys] && $side ne "N") || ($south == [llength $ys] && $side ne "S")} {
      set xs [lmap pin $loads { lindex [[$pin getInst] getLocation] 0 }]
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      foreach dummy $dummies { $dummy setLocation {*}[$inst getLocation] }
      incr moved
    }
  }
  return $moved
}
