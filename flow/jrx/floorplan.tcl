# Top-level floorplan: L-shaped die, partitions, rows, tracks and pins

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# synthesis buffers go, repair adds its own
remove_buffers

# partition outline from its abstract
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jrx_link"} continue
  $inst getName
}]]
if {[llength $partitions] != 4} { error "expected four jrx_link instances, found: $partitions" }
set link_master [[$block findInst [lindex $partitions 0]] getMaster]
set link_width [um [$link_master getWidth]]
set link_height [um [$link_master getHeight]]

# Outline sizes. A turned partition is link_height wide, so each leg is one partition
# height plus the strip. The east region takes the top's own cells at the target density.
# The edge leaves a band of rows between the outline and the partitions' PHY edges for the
# port buffers. The north margin is only the halo.
set edge 30.0
set halo 10.0
set channel 40.0
set strip 150.0
set east_density 0.45
set leg [expr {$edge + $link_height + $strip}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set east_width [expr {max(300.0, ceil($cell_area / ($east_density * $leg) / 10.0) * 10.0)}]
set link0_east [expr {$edge + $link_height + 2 * $channel + 2 * $link_width}]
set width [expr {$link0_east + $channel + $east_width}]
set height [expr {$edge + 2 * $link_width + $channel + $halo}]
puts [format "outline: %.1f x %.1f um, legs %.1f um, east region %.1f um, cell area %.0f um2" \
  $width $height $leg $east_width $cell_area]

# Six vertices, notch at the north-east. The core's corners sit on the row and site grid 4 um or
# more inside the outline: rows then end on the core's edge, where their last rail is drawn, and
# the TopMetal1 straps, which run on to the outline, reach past that rail with room for its vias.
set die [list 0 0 $width 0 $width $leg $leg $leg $leg $height 0 $height]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin 4.0
proc inward {value pitch direction} {
  return [expr {$direction > 0 ? ceil($value / $pitch) * $pitch : floor($value / $pitch) * $pitch}]
}
set left [inward $margin $site_width 1]
set right [inward [expr {$width - $margin}] $site_width -1]
set inner_x [inward [expr {$leg - $margin}] $site_width -1]
set bottom [inward $margin $row_height 1]
set inner_y [inward [expr {$leg - $margin}] $row_height -1]
set top [inward [expr {$height - $margin}] $row_height -1]
set core [list $left $bottom $right $bottom $right $inner_y $inner_x $inner_y $inner_x $top $left $top]
initialize_floorplan -die_area $die -core_area $core -site CoreSite
set outline_area [expr {$width * $leg + $leg * ($height - $leg)}]
puts [format "die: %.1f x %.1f um, L area %.0f um2 (%.3f mm2)" $width $height $outline_area [expr {$outline_area / 1e6}]]

# The platform's tracks miss the cells' grid on the lower layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# The kit's TopMetal1 pitch (2.28 um) is less than its width plus spacing (1.64 + 1.64 um), so wires on
# neighbouring tracks always break spacing. Every second track is kept.
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 4.56 -y_offset 1.46 -y_pitch 4.56
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions: u_link2 and u_link3 turned with the PHY edge west, u_link1 and u_link0 along the south
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc find_partition {key} {
  foreach name $::partitions {
    if {[lindex [split $name .] end] eq $key} { return $name }
  }
  error "no partition instance $key"
}
place_macro -macro_name [find_partition u_link2] -location [list [snap $edge 0.48] [snap $edge 0.42]] -orientation R270 -exact
place_macro -macro_name [find_partition u_link1] \
  -location [list [snap [expr {$edge + $link_height + $channel}] 0.48] [snap $edge 0.42]] -orientation R0 -exact
place_macro -macro_name [find_partition u_link0] \
  -location [list [snap [expr {$edge + $link_height + 2 * $channel + $link_width}] 0.48] [snap $edge 0.42]] -orientation R0 -exact

# TopMetal1 supply pins of a placed partition that run across its whole width, as {net center}
# sorted by center. The partition also has a short VDD pin over its SRAM stack (298 to 579 um
# of its 823 um), which is no strap of the pattern: counted as one, it put u_link3 13.44 um off
# u_link2's pattern and left u_link3's grid without a connection (PDN-0233), in the clean-checkout
# run jrx_link-clean-2. A pin counts when it spans at least 90% of the partition's short side.
proc supply_lines {inst} {
  set lines {}
  set bbox [$inst getBBox]
  set span [expr {0.9 * min([$bbox getDX], [$bbox getDY])}]
  foreach net {VDD VSS} {
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne "TopMetal1" || max([$box dx], [$box dy]) < $span} continue
      if {[$box dx] > [$box dy]} {
        lappend lines [list $net [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend lines [list $net [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -integer -index 1 $lines]
}

# The top's TopMetal2 straps lie over the turned partitions' TopMetal1 pins, so u_link3 goes
# where its pins continue u_link2's pattern: the gap and the mirror are chosen for that.
set lower [$block findInst [find_partition u_link2]]
set lower_lines [supply_lines $lower]
set supply_pitch [expr {[lindex [lsearch -all -inline -index 0 $lower_lines VDD] 1 1] - \
  [lindex [lsearch -all -inline -index 0 $lower_lines VDD] 0 1]}]
set upper [$block findInst [find_partition u_link3]]
set upper_x [snap $edge 0.48]
set best {}
foreach orient {R270 MXR90} {
  for {set gap 10.08} {$gap <= $channel} {set gap [expr {$gap + 0.42}]} {
    set y [snap [expr {[um [[$lower getBBox] yMax]] + $gap}] 0.42]
    $upper setPlacementStatus PLACED
    $upper setOrient $orient
    $upper setLocation [expr {round($upper_x * $dbu)}] [expr {round($y * $dbu)}]
    set miss 0
    foreach line [supply_lines $upper] {
      lassign $line net center
      set reference [lindex [lsearch -all -inline -index 0 $lower_lines $net] 0 1]
      set off [expr {($center - $reference) % $supply_pitch}]
      set miss [expr {max($miss, min($off, $supply_pitch - $off))}]
    }
    if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $orient $y] }
  }
}
lassign $best miss orient y
$upper setOrient $orient
$upper setLocation [expr {round($upper_x * $dbu)}] [expr {round($y * $dbu)}]
$upper setPlacementStatus LOCKED
puts [format "u_link3 %s at %.2f um, supply pins %.3f um off u_link2's pattern (pitch %.2f um)" \
  $orient $y [um $miss] [um $supply_pitch]]

# The partitions' grid is their own TopMetal1, so top straps and trunks keep off it.
set top_metal1 [$tech findLayer TopMetal1]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# no rows under the partitions and their halos, and no cells in the channels between them
cut_rows -halo_width_x $halo -halo_width_y $halo
set limit [expr {round($channel * $dbu)}]
foreach a $partitions {
  foreach b $partitions {
    if {$a >= $b} continue
    set box_a [[$block findInst $a] getBBox]
    set box_b [[$block findInst $b] getBBox]
    set x0 [expr {min([$box_a xMax], [$box_b xMax])}]
    set x1 [expr {max([$box_a xMin], [$box_b xMin])}]
    set y0 [expr {min([$box_a yMax], [$box_b yMax])}]
    set y1 [expr {max([$box_a yMin], [$box_b yMin])}]
    set reach [expr {round($halo * $dbu)}]
    if {$x1 > $x0 && $x1 - $x0 <= $limit && $y1 < $y0} {
      odb::dbBlockage_create $block $x0 $y1 $x1 $y0
      set short [list xMin xMax $x0 $x1]
      set long [list yMin yMax [expr {$y1 - $reach}] [expr {$y0 + $reach}]]
    } elseif {$y1 > $y0 && $y1 - $y0 <= $limit && $x1 < $x0} {
      odb::dbBlockage_create $block $x1 $y0 $x0 $y1
      set short [list yMin yMax $y0 $y1]
      set long [list xMin xMax [expr {$x1 - $reach}] [expr {$x0 + $reach}]]
    } else continue
    # row pieces left in the channel would have rails that reach no strap
    lassign $short low high from to
    lassign $long low_long high_long from_long to_long
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box $low] >= $from && [$box $high] <= $to && [$box $high_long] > $from_long && [$box $low_long] < $to_long} {
        odb::dbRow_destroy $row
      }
    }
  }
}

# no rows between u_link3 and the north edge, where nothing could power them
set north [[$block findInst [find_partition u_link3]] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$north yMax] && [$box xMin] <= [$north xMax] + round($halo * $dbu)} { odb::dbRow_destroy $row }
}

# pins, one edge for each interface
set pin_depth 1.0
proc pin_at {port layer x y} {
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
  set size [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? \
    [list $width $::pin_depth] : [list $::pin_depth $width]}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

# PHY lanes face the partition pin that they feed
foreach port [get_ports {phy_lane*}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "jrx_link"} { set target $iterm }
  }
  if {$target eq ""} { error "$name reaches no partition pin" }
  set box [$target getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[$target getInst] getOrient] eq "R0"} {
    pin_at $name Metal4 [snap $x 0.48] [expr {$pin_depth / 2}]
  } else {
    pin_at $name Metal3 [expr {$pin_depth / 2}] [snap $y 0.42]
  }
}

# samples, configuration, reset and test at the east end of the south leg, south to north
set east_ports {}
foreach pattern {scan_in* scan_out* scan_en test_mode rst_n cfg_in_* cfg_out_* smp_valid smp_ctrl* smp_data*} {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] { lappend east_ports $port }
}
set pitch [expr {($leg - 2 * $edge) / [llength $east_ports]}]
set y [expr {$edge + $pitch / 2}]
foreach port $east_ports {
  pin_at $port Metal3 [expr {$width - $pin_depth / 2}] [snap $y 0.42]
  set y [expr {$y + $pitch}]
}

# SYNC~ at the north end of the west leg, above the strip, toward its pads
set x [expr {$leg - $strip / 2 - 30.0}]
foreach port [lsort -dictionary [lmap port [get_ports {sync_n[*]}] { get_full_name $port }]] {
  pin_at $port Metal4 [snap $x 0.48] [expr {$height - $pin_depth / 2}]
  set x [expr {$x + 20.0}]
}

# clock and SYSREF at the notch's inner corner
pin_at link_clk Metal4 [snap [expr {$leg + 10.0}] 0.48] [expr {$leg - $pin_depth / 2}]
pin_at sysref Metal3 [expr {$leg - $pin_depth / 2}] [snap [expr {$leg + 10.0}] 0.42]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

write_db $::env(STAGE_OUTPUT)
