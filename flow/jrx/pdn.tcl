# Top-level power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, partitions joined from TopMetal2

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal2 pattern repeats the TopMetal1 pins of the turned partitions, whose pins run
# east-west there. The floorplan placed u_link3 so that its pins continue u_link2's.
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jrx_link"} continue
  set inst
}]
set turned {}
foreach inst $partitions {
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend turned $inst }
}
# Only pins across the partition's whole width count: its short VDD pin over the SRAM stack is
# no strap of the pattern (see the floorplan).
set lines {}
foreach inst $turned {
  set bbox [$inst getBBox]
  set span [expr {0.9 * min([$bbox getDX], [$bbox getDY])}]
  foreach net {VDD VSS} {
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "TopMetal1" || max([$box dx], [$box dy]) < $span} continue
      lappend lines [list $net [um [$box yMin]] [um [$box yMax]]]
    }
  }
}
set lines [lsort -real -index 1 $lines]
set vdd [lsearch -all -inline -index 0 $lines VDD]
set supply_pitch [expr {[lindex $vdd 1 1] - [lindex $vdd 0 1]}]
set first [lindex $lines 0]
set second [lindex [lsearch -all -inline -not -index 0 $lines [lindex $first 0]] 0]
set center_first [expr {([lindex $first 1] + [lindex $first 2]) / 2}]
set center_second [expr {([lindex $second 1] + [lindex $second 2]) / 2}]
set strap_width 10.0
set core_bottom [um [[$block getCoreArea] yMin]]
set strap_offset [expr {fmod($center_first - $core_bottom, $supply_pitch)}]
if {$strap_offset < 0} { set strap_offset [expr {$strap_offset + $supply_pitch}] }
set strap_spacing [expr {$center_second - $center_first - $strap_width}]
set strap_start [expr {[lindex $first 0] eq "VDD" ? "POWER" : "GROUND"}]

# The bands of rows between the outline and the partitions' PHY edges get a strap pair of their
# own, TopMetal2 along the south band and TopMetal1 along the west band, 4 um and 2.2 um wide.
set lowest [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set westmost [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
set south_band 0
set west_band 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lowest} { set south_band [expr {max($south_band, [$box yMax])}] }
  if {[$box xMax] <= $westmost} { set west_band [expr {max($west_band, [$box xMax])}] }
}
set south_band [expr {[um $south_band] - $core_bottom}]
set west_band [expr {[um $west_band] - [um [[$block getCoreArea] xMin]]}]
set band_width 4.0
set band_spacing 3.0
set band_offset [expr {($south_band - $band_width - $band_spacing) / 2}]
set band_top [expr {$band_offset + 1.5 * $band_width + $band_spacing}]

# pdngen offsets are to the strap's center line; the first core strap keeps 5 um from the band pair
while {$strap_offset - $strap_width / 2 < $band_top + 5.0} { set strap_offset [expr {$strap_offset + $supply_pitch}] }
puts [format "TopMetal2 straps: %.1f um wide, pitch %.2f, offset %.2f, spacing %.2f, first %s; south band %.1f um, west band %.1f um" \
  $strap_width $supply_pitch $strap_offset $strap_spacing $strap_start $south_band $west_band]

# core grid, fed only at the outline ends of the TopMetal2 straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset [expr {$west_band + 6.0}] -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch $supply_pitch -offset $strap_offset \
  -spacing $strap_spacing -starts_with $strap_start -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $band_width -spacing $band_spacing -offset $band_offset \
  -pitch $supply_pitch -number_of_straps 2 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 3.0 -offset [expr {($west_band - 5.2) / 2}] \
  -pitch 75.6 -number_of_straps 2 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions, whose TopMetal1 pins meet the TopMetal2 straps. The halo keeps the core's straps
# only 4 um from a partition; at the row halo of 10 um the first rail above it got no via.
define_pdn_grid -name partitions -macro -instances [lmap inst $partitions { $inst getName }] -halo 4
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# supply pins where the chip's grid meets the straps, at the outline
set outline {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend outline [list [$point getX] [$point getY]]
}
lappend outline [lindex $outline 0]
proc on_outline {x y} {
  foreach a [lrange $::outline 0 end-1] b [lrange $::outline 1 end] {
    lassign $a ax ay
    lassign $b bx by
    if {$ax == $x && $bx == $x && $y >= min($ay, $by) && $y <= max($ay, $by)} { return 1 }
  }
  return 0
}
set pin_length 5.0
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $db_net $net] }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set ends 0
  foreach swire [$db_net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach x [list [$sbox xMin] [$sbox xMax]] inward [list 1 -1] {
        if {![on_outline $x $y]} continue
        set inside [expr {$x + $inward * round($pin_length * $dbu)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$sbox getTechLayer] [expr {min($x, $inside)}] [$sbox yMin] [expr {max($x, $inside)}] [$sbox yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$net: $ends strap ends on the outline"
}

# TopMetal2 lines wider than 5 um stay 5 um apart from any line that runs beside them for over 50 um
set lines {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      lappend lines [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set close 0
foreach a $lines {
  lassign $a ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= 5 * $dbu} continue
  foreach b $lines {
    if {$a eq $b} continue
    lassign $b bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {($run_x > 50 * $dbu && $gap_y > 0 && $gap_y < 5 * $dbu) || ($run_y > 50 * $dbu && $gap_x > 0 && $gap_x < 5 * $dbu)} {
      incr close
    }
  }
}
puts "TopMetal2 lines within 5 um of a wide line over 50 um: $close"
if {$close} { error "TopMetal2 spacing rule broken" }

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(STAGE_OUTPUT)
