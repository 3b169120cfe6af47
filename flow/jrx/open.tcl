# Open a stage's database with both corners, the flow constraints and the fitted wire RC

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(LINK_VIEWS)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C jrx_link_slow _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C jrx_link_fast _fast_1p32V_m55C}
}

define_corners slow fast
dict for {corner files} $corner_files {
  lassign $files cells link sram_suffix
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $views/$link.lib
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $srams/$sram$sram_suffix.lib
  }
}

read_db $::env(STAGE_INPUT)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [file normalize [info script]]] .. common parasitics.tcl]

# Cells stranded in the PHY-edge bands
# Repair places a buffer on the straight line between its pins, and on a net along the strip that
# line can cross a partition, so the legalizer drops the buffer into the band of rows in front of
# the partition's PHY edge, 900 um from its pins. A cell in a band stays there only if it reaches a
# port or a partition pin in that band, directly or through other cells of the band. Every other
# one goes back beside its pins outside the band, on the strip side of the partitions.
# With a list of nets, only the strays with a pin on one of them move, each with the antenna diodes
# in the band on its nets, and the proc returns the nets of the cells it moved.
proc return_band_strays {{only {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round(10.0 * $dbu)}]
  set partitions [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  set south_top [expr {[tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]] - $halo}]
  set west_right [expr {[tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]] - $halo}]
  set upright_top [tcl::mathfunc::max {*}[lmap inst $partitions { if {[$inst getOrient] eq "R0"} { [$inst getBBox] yMax } else continue }]]
  set turned_right [tcl::mathfunc::max {*}[lmap inst $partitions { if {[$inst getOrient] ne "R0"} { [$inst getBBox] xMax } else continue }]]
  set in_band [list apply {{x y south_top west_right} { expr {$y < $south_top || $x < $west_right} }}]

  # Cells in the bands, and those that reach a port or a partition pin there. Scan, reset and nets
  # of high fanout reach everything, so they don't count, at either end of a net: a register's
  # output that feeds the scan input of an anchored neighbour anchors nothing.
  set skipped {SCD SCE RESET_B}
  set band {}
  set anchored {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {![{*}$in_band $x $y $south_top $west_right]} continue
    dict set band $inst 1
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [[$pin getMTerm] getName] in $skipped} continue
      if {[llength [$net getITerms]] > 8} continue
      if {[llength [$net getBTerms]]} { dict set anchored $inst 1 }
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} continue
        lassign [$other getAvgXY] found px py
        if {[{*}$in_band $px $py $south_top $west_right]} { dict set anchored $inst 1 }
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $band] {
      if {[dict exists $anchored $inst]} continue
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [[$pin getMTerm] getName] in $skipped} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getName] in $skipped} continue
          if {[dict exists $anchored [$other getInst]]} { dict set anchored $inst 1; set grown 1; break }
        }
        if {[dict exists $anchored $inst]} break
      }
    }
  }

  # the rest beside their pins outside the band
  set moved 0
  set moved_nets {}
  foreach inst [dict keys $band] {
    if {[dict exists $anchored $inst] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[llength $only] && ![llength [lmap pin [$inst getITerms] { if {[$pin getNet] in $only} { set pin } else continue }]]} continue
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found px py
        if {[{*}$in_band $px $py $south_top $west_right]} continue
        lappend xs $px
        lappend ys $py
      }
    }
    if {![llength $xs]} continue
    lassign [$inst getLocation] x y
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$y < $south_top} { set cy [expr {max($cy, $upright_top + $halo)}] }
    if {$x < $west_right} { set cx [expr {max($cx, $turned_right + $halo)}] }
    $inst setLocation $cx $cy
    incr moved
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$net ni $moved_nets} { lappend moved_nets $net }
      if {![llength $only]} continue
      # The antenna diode that stood beside its input in the band goes with it.
      foreach other [$net getITerms] {
        set diode [$other getInst]
        if {[[$diode getMaster] getName] ne "sg13g2_antennanp" || [$diode getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [$diode getLocation] dx dy
        if {![{*}$in_band $dx $dy $south_top $west_right]} continue
        $diode setLocation $cx $cy
      }
    }
  }
  puts "PHY-edge bands: [dict size $band] cells, [dict size $anchored] at ports or partition pins, $moved returned beside their pins"
  if {[llength $only]} { return $moved_nets }
  return $moved
}
