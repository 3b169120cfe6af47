# Top-level clock tree: trunks from the inner corner to the partition and cluster taps, then leaf trees

# Partition insertion at each corner, from its final views. Each view is written in a session of
# its own from the partition's built tree, and gives the earliest and latest arrival at its
# registers as min and max clock tree paths of link_clk. A view without them has no built tree.
set source_views $::env(LINK_VIEWS)
set tree_views $::env(TREE_VIEWS)
file mkdir $tree_views
set link_window {}
foreach corner {slow typ fast} {
  set view $source_views/jrx_link_$corner.lib
  set file [open $view]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s+cell_rise\(scalar\) \x7b\s+values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value] || $value <= 0} {
      error "$view: no ${side}_clock_tree_path on link_clk, so the view was not written from a built tree"
    }
    dict set link_window $corner $side $value
  }
  file copy -force $view $tree_views/jrx_link_$corner.lib
  puts "partition registers at $corner: [dict get $link_window $corner min] to [dict get $link_window $corner max] ns after its clock pin"
}
file copy -force $source_views/jrx_link.lef $tree_views/jrx_link.lef
set ::env(LINK_VIEWS) $tree_views
proc link_middle {corner} {
  return [expr {([dict get $::link_window $corner min] + [dict get $::link_window $corner max]) / 2}]
}

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The partition's abstract from the tree views replaces the one that the floorplan read. Outline and
# pins are the same, but a routed partition's own abstract also covers its wires past the core edge,
# which the top's routes must keep clear of, and sign-off compares the layout with it.
set floorplan_master [[ord::get_db] findMaster jrx_link]
ord::read_lef_cmd $tree_views/jrx_link.lef jrx_link_tree "" 0 1
set tree_master [[[ord::get_db] findLib jrx_link_tree] findMaster jrx_link]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $floorplan_master && ![$inst swapMaster $tree_master]} {
    error "[$inst getName]: the tree views' abstract does not fit the floorplan's"
  }
}
odb::dbLib_destroy [$floorplan_master getLib]

# That abstract leaves Metal5 open between the partition's straps, where the routers then took top
# signals over u_link0 and onto its TopMetal1 supply pins. A Metal5 blockage over each partition
# keeps the top's signals off the partition's grid layers, as the placement-stage abstract did.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tree_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set reports $::env(STAGE_REPORTS)
file mkdir $reports
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Clock wires are estimated on the trunks' layers (Metal5 across, TopMetal1 up and down), from the
# layer RC that open.tcl fitted to sign-off's extraction. The leaf nets are short, so the trunks'
# figure costs them little.
foreach corner {slow fast} { set_wire_rc -corner $corner -clock -layers {Metal5 TopMetal1} }
set_propagated_clock [all_clocks]

# clock source, its net and every sink
set clock_port [get_property [get_clocks link_clk] sources]
set root_bterm [$block findBTerm [get_full_name $clock_port]]
set clock_net [$root_bterm getNet]
set partitions {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions [$iterm getInst]
  } else {
    lappend sinks $iterm
  }
}
puts "[$clock_net getName]: [llength $partitions] partitions, [llength $sinks] register and gate pins"

# Outline. The notch's inner corner is the one vertex of the L that is inside its bounding box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] getX]
  set y [[$points get $i] getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} { set notch [list $x $y] }
}
lassign $notch leg_x leg_y
set root_x [expr {([[$root_bterm getBBox] xMin] + [[$root_bterm getBBox] xMax]) / 2}]
set root_y [expr {([[$root_bterm getBBox] yMin] + [[$root_bterm getBBox] yMax]) / 2}]

# Strips: the south one between the upright partitions and the notch, the west one between the
# turned partitions and the notch. Trunks run along their center lines.
set upright {}
set turned {}
foreach inst $partitions {
  if {[$inst getOrient] in {R0 MX MY R180}} { lappend upright $inst } else { lappend turned $inst }
}
set south_edge [tcl::mathfunc::max {*}[lmap inst $upright { [$inst getBBox] yMax }]]
set west_edge [tcl::mathfunc::max {*}[lmap inst $turned { [$inst getBBox] xMax }]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $upright { [$inst getBBox] xMax }]]
set trunk_y [expr {($south_edge + $leg_y) / 2}]
set trunk_x [expr {($west_edge + $leg_x) / 2}]
puts [format "root (%.1f, %.1f), notch (%.1f, %.1f), south trunk at y %.1f, west trunk at x %.1f" \
  [um $root_x] [um $root_y] [um $leg_x] [um $leg_y] [um $trunk_y] [um $trunk_x]]

# Leaf clusters of the top: the east region past the last upright partition, the south strip beside
# each upright partition, the west strip beside each turned partition, the north end of the west leg
# (SYNC~ registers) and the corner region around the root.
set north_start [expr {[tcl::mathfunc::max {*}[lmap inst $turned { [$inst getBBox] yMax }]] - 300 * $dbu}]
proc partition_name {inst} { return [lindex [split [$inst getName] .] end] }
# Placement can leave a strip register in the bands of rows in front of the PHY edges, under a
# channel, 900 um from the corner. Those form a cluster of their own, so that no leaf wire runs
# across a partition to them.
set band_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set band_right [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
set clusters {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set cluster corner
  if {$x > $east_edge} {
    set cluster east
  } elseif {$y < $band_top || $x < $band_right} {
    set cluster band
  } elseif {$y < $leg_y && $x > $leg_x} {
    foreach inst $upright {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - 20 * $dbu && $x <= [$box xMax] + 20 * $dbu} { set cluster south_[partition_name $inst] }
    }
  } elseif {$x < $leg_x && $y > $leg_y} {
    if {$y >= $north_start} {
      set cluster north
    } else {
      foreach inst $turned {
        set box [$inst getBBox]
        if {$y >= [$box yMin] - 20 * $dbu && $y <= [$box yMax] + 20 * $dbu} { set cluster west_[partition_name $inst] }
      }
    }
  }
  dict lappend clusters $cluster $iterm
}

# nearest point of any row to a location, so that a tap buffer lands where it can be legalized
set rows [lmap row [$block getRows] { $row getBBox }]
proc row_point {x y} {
  set best {}
  foreach box $::rows {
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 10 * $::dbu)}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  return [lrange $best 1 2]
}

# Taps: a buffer beside each partition clock pin, and one at the centroid of each cluster.
# Each tap is fed from the trunk at its projection onto the strip's center line, or from the root
# when it lies in the corner.
set taps {}
foreach inst $partitions {
  set pin ""
  foreach iterm [$clock_net getITerms] { if {[$iterm getInst] eq $inst} { set pin $iterm } }
  lassign [$pin getAvgXY] found x y
  dict set taps [partition_name $inst] [dict create kind partition sinks [list $pin] location [row_point $x $y]]
}
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  dict set taps $cluster [dict create kind cluster sinks $members \
    location [row_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}
dict for {name tap} $taps {
  lassign [dict get $tap location] x y
  if {$x > $leg_x} {
    dict set taps $name feed [list $x $trunk_y]
  } elseif {$y > $leg_y} {
    dict set taps $name feed [list $trunk_x $y]
  } else {
    dict set taps $name feed [list $root_x $root_y]
  }
}

# buffers and nets of the tree
set trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
set tap_cell [[ord::get_db] findMaster sg13g2_buf_8]
set pad_cell [[ord::get_db] findMaster sg13g2_buf_2]
set spacing [dbu 400.0]
set pad_step [dbu 30.0]
# A buffer that lands in the strip register rows joins their region's group, or legalization
# would push it out of the rows, away from the partition clock pin that it drives.
set strip_group [$block findGroup strip_registers]
set strip_boxes {}
if {$strip_group ne "NULL"} {
  set strip_boxes [lmap box [[$strip_group getRegion] getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}
proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  foreach strip $::strip_boxes {
    lassign $strip left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      $::strip_group addInst $inst
      break
    }
  }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# root buffer at the clock pin
set root_feed [add_buffer clk_root $trunk_cell $root_x [lindex [row_point $root_x $root_y] 1] $clock_net]

# Trunks: a buffer at every feed point along each strip, and more wherever two are over the
# spacing apart. Each returns the net at every feed point. The nets of these buffers are routed on
# Metal5 and TopMetal1 in a stage of their own (trunk_route.tcl), ahead of the signals.
proc build_trunk {name axis start points} {
  global spacing trunk_cell root_feed
  set stops [lsort -integer -unique $points]
  set net $root_feed
  set position $start
  set feeds {}
  set index 0
  foreach stop $stops {
    while {$stop - $position > $spacing} {
      set position [expr {$position + min($spacing, ($stop - $position + 1) / 2)}]
      set net [add_buffer ${name}_[incr index] $trunk_cell {*}[trunk_point $axis $position] $net]
    }
    if {$stop > $position} {
      set position $stop
      set net [add_buffer ${name}_[incr index] $trunk_cell {*}[trunk_point $axis $position] $net]
    }
    dict set feeds $stop $net
  }
  return $feeds
}
proc trunk_point {axis position} {
  if {$axis eq "x"} { return [row_point $position $::trunk_y] }
  return [row_point $::trunk_x $position]
}
set east_points {}
set north_points {}
dict for {name tap} $taps {
  lassign [dict get $tap feed] x y
  if {$x > $leg_x} { lappend east_points $x } elseif {$y > $leg_y} { lappend north_points $y }
}
set east_feeds [build_trunk trunk_east x $root_x $east_points]
set north_feeds [build_trunk trunk_north y $root_y $north_points]

# Branches: repeaters from the feed point to the tap, then the tap buffer. Pads go between the
# last repeater and the tap buffer later.
dict for {name tap} $taps {
  lassign [dict get $tap feed] feed_x feed_y
  lassign [dict get $tap location] x y
  if {$feed_x > $leg_x} {
    set net [dict get $east_feeds $feed_x]
  } elseif {$feed_y > $leg_y && $feed_x == $trunk_x} {
    set net [dict get $north_feeds $feed_y]
  } else {
    set net $root_feed
  }
  set length [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
  set repeaters [expr {int(ceil(double($length) / $spacing)) - 1}]
  set feed_net $net
  for {set i 1} {$i <= $repeaters} {incr i} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    set point [row_point [expr {$feed_x + ($x - $feed_x) * $fraction}] [expr {$feed_y + ($y - $feed_y) * $fraction}]]
    set net [add_buffer branch_${name}_$i $trunk_cell {*}$point $net]
  }
  dict set taps $name branch $net
  # The band rows in front of the PHY edges are five rows deep and full, so pads put there were
  # legalized up to 560 um apart, and in clean-6 the net from the last repeater to the first pad
  # ran 530 um along the band, where the global route sent it up TopMetal1 and back (0.536 ns of
  # wire, review row R30). A band tap's pads go in front of its first repeater instead, in the
  # strip at the feed.
  if {$y < $band_top && $repeaters > 0} {
    set first [$block findInst branch_${name}_1]
    dict set taps $name pad_buffer $first
    dict set taps $name pad_branch $feed_net
    dict set taps $name pad_location [$first getLocation]
  }
  set cell [expr {[dict get $tap kind] eq "partition" ? $trunk_cell : $tap_cell}]
  set tap_net [add_buffer tap_$name $cell $x $y $net]
  dict set taps $name net $tap_net
  dict set taps $name buffer [$block findInst tap_$name]
  dict set taps $name pads 0
  dict set taps $name input A
  foreach iterm [dict get $tap sinks] {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
global_connect

# Pads: a chain of small buffers stepping back from the tap buffer toward its feed, each one pad
# step of wire apart. Their number sets the tap's delay.
proc set_pads {name count {table taps}} {
  global block pad_cell
  upvar #0 $table taps
  set tap [dict get $taps $name]
  set pad_step [expr {[dict exists $tap step] ? [dict get $tap step] : $::pad_step}]
  set buffer [dict get $tap buffer]
  for {set i 1} {$i <= [dict get $tap pads]} {incr i} {
    set inst [$block findInst pad_${name}_$i]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net [dict get $tap branch]
  lassign [dict get $tap location] x y
  set fold 0
  if {[dict exists $tap pad_buffer]} {
    set buffer [dict get $tap pad_buffer]
    set net [dict get $tap pad_branch]
    lassign [dict get $tap pad_location] x y
  }
  set input [$buffer findITerm [dict get $tap input]]
  $input disconnect
  lassign [dict get $tap feed] feed_x feed_y
  set direction [expr {$feed_x != $x ? ($feed_x > $x ? 1 : -1) : 0}]
  set vertical [expr {$direction == 0 ? ($feed_y > $y ? 1 : -1) : 0}]
  # Pads in front of a first repeater stay between it and the feed, folded back and forth, so that
  # no pad net runs past the feed.
  if {[dict exists $tap pad_buffer]} {
    set fold [expr {max(abs($feed_x - $x) + abs($feed_y - $y), 2 * $pad_step)}]
  }
  # A chain longer than the way to its feed would run past the feed, where the rows end at the
  # strip's edge: the nearest row points then piled a cluster tap's pads into one spot (26 pads of
  # the north tap within 20 um), and their clock nets, held to Metal5 and TopMetal1, overflowed
  # TopMetal1 there at the first global route (135 edges, record jrx-groute-2). Such a chain is laid
  # in lanes of three pads across the tap, one pad step apart, each lane two rows further toward
  # the middle of the core, so that the pad nets run along the rows on Metal5 and turn once a lane.
  set lanes 0
  if {!$fold && $count * $pad_step > abs($feed_x - $x) + abs($feed_y - $y)} {
    set lanes 1
    set core [$block getCoreArea]
    set lane_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set lane_direction [expr {2 * $y > [$core yMin] + [$core yMax] ? -1 : 1}]
  }
  for {set i 1} {$i <= $count} {incr i} {
    set step [expr {($count - $i + 1) * $pad_step}]
    if {$fold} {
      set step [expr {$step % (2 * $fold)}]
      if {$step > $fold} { set step [expr {2 * $fold - $step}] }
    }
    if {$lanes} {
      set k [expr {$count - $i}]
      set lane [expr {$k / 3}]
      set column [expr {$lane % 2 ? 1 - $k % 3 : $k % 3 - 1}]
      set point [row_point [expr {$x + $column * $pad_step}] [expr {$y + $lane_direction * $lane * $lane_pitch}]]
    } else {
      set point [row_point [expr {$x + $direction * $step}] [expr {$y + $vertical * $step}]]
    }
    set net [add_buffer pad_${name}_$i $pad_cell {*}$point $net]
  }
  $input connect $net
  dict set taps $name pads $count
}

# Rising arrival at a pin per corner, the mean of early and late, in ns
proc arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
      dict lappend times $corner [$path arrival]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {1e9 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}
proc tap_arrival {name corner} {
  set tap [dict get $::taps $name]
  if {[dict get $tap kind] eq "partition"} {
    return [dict get [arrival [lindex [dict get $tap sinks] 0]] $corner]
  }
  return [dict get [arrival [[dict get $tap buffer] findITerm X]] $corner]
}

# Registers below each cluster tap, gated ones included
proc cluster_registers {name {through_gates 1}} {
  set found {}
  set nets [list [dict get $::taps $name net]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        lappend found $iterm
      } elseif {$through_gates || [$master findMTerm GCLK] eq "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
proc cluster_insertion {name corner} {
  set registers [cluster_registers $name]
  set sum 0.0
  foreach iterm $registers { set sum [expr {$sum + [dict get [arrival $iterm] $corner]}] }
  return [expr {$sum / [llength $registers] - [tap_arrival $name $corner]}]
}

# Balance at the slow corner: every partition tap at one arrival, and every cluster tap later by the
# middle of the partition's register window less the cluster's own insertion, so that the top's
# registers sit in the middle of the partitions'. Taps only gain delay, so the common arrival is the
# latest that any tap needs without pads.
proc balance {insertions} {
  global taps
  set insertion [link_middle slow]
  set steps {}
  set last {}
  for {set round 1} {$round <= 8} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set lateness {}
    dict for {name tap} $taps {
      set offset [expr {[dict get $tap kind] eq "partition" ? 0.0 : $insertion - [dict get $insertions $name]}]
      dict set lateness $name [list [tap_arrival $name slow] $offset]
    }
    dict for {name pair} $lateness {
      lassign $pair time offset
      if {[dict get $taps $name pads] == 0} { set ::common_arrival [expr {max($::common_arrival, $time - $offset)}] }
    }
    set moved 0
    set worst 0.0
    dict for {name pair} $lateness {
      lassign $pair time offset
      set pads [dict get $taps $name pads]
      if {[dict exists $last $name] && [lindex [dict get $last $name] 0] != $pads} {
        lassign [dict get $last $name] previous_pads previous_time
        dict set steps $name [expr {max(0.02, ($time - $previous_time) / ($pads - $previous_pads))}]
      }
      dict set last $name [list $pads $time]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.08}]
      set error [expr {$::common_arrival + $offset - $time}]
      set worst [expr {max($worst, abs($error))}]
      set change [expr {int(round($error / $step))}]
      set count [expr {max(0, [dict get $taps $name pads] + $change)}]
      if {$count != [dict get $taps $name pads]} {
        set_pads $name $count
        incr moved
      }
    }
    puts [format "balance round %d: partition taps at %.3f ns, worst tap error %.3f ns, %d branches changed" \
      $round $::common_arrival $worst $moved]
    if {!$moved} break
  }
}

# Leaf trees under the cluster taps and under every clock gate. Listing the nets keeps the trunk as
# built. The kit's fanout limit of 8 binds clock nets too, and a gate (sg13g2_slgcp_1, the only
# size) driving its six registers unbuffered gave them 0.37 ns of clock slew at the slow corner.
set leaf_nets {}
dict for {name tap} $taps {
  if {[dict get $tap kind] eq "cluster"} { lappend leaf_nets [[dict get $tap net] getName] }
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  lappend leaf_nets [[$gated getNet] getName]
}
# The tree builder splits the names at spaces and looks each one up as the database spells it,
# escapes included, so they go as one plain string.
detailed_placement
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -no_obstruction_aware
set_propagated_clock [all_clocks]

# The tree builder sees the die's bounding box, not the L, so a buffer can land in the notch.
# Such buffers go to the nearest row before legalization.
foreach inst [$block getInsts] {
  if {![regexp {^clk(buf|load)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lassign [row_point $x $y] row_x row_y
  if {abs($row_x - $x) + abs($row_y - $y) > 10 * $dbu} { $inst setLocation $row_x $row_y }
}
detailed_placement
global_connect

# Clock gates. The tree builder clocks a gate like a register, so the gate's own registers come
# early by the gate's delay less the levels that it skips. Pads ahead of each gate bring the mean of
# its registers to that of the cluster's free-running registers.
proc mean_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [dict get [arrival $iterm] $corner]}] }
  return [expr {$sum / [llength $iterms]}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}
set gates {}
dict for {name tap} $taps {
  if {[dict get $tap kind] ne "cluster"} continue
  set target [mean_arrival [cluster_registers $name 0] slow]
  foreach iterm [cluster_registers $name] {
    set gate [driver [$iterm getNet]]
    while {$gate ne "" && [$gate findITerm GCLK] eq "NULL" && [$gate findITerm A] ne "NULL" && [$gate getName] ne "tap_$name"} {
      set gate [driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "" || [$gate findITerm GCLK] eq "NULL" || [dict exists $gates [$gate getName]]} continue
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    lassign [[driver [$clock getNet]] getLocation] feed_x feed_y
    dict set gates [$gate getName] [dict create buffer $gate input CLK branch [$clock getNet] pads 0 \
      location [list $x $y] feed [list $feed_x $feed_y] target $target]
  }
}
proc gate_registers {gate} {
  set found {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { lappend found $iterm }
  }
  set registers {}
  while {[llength $found]} {
    set iterm [lindex $found 0]
    set found [lrange $found 1 end]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { lappend registers $iterm; continue }
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} { lappend found $load }
      }
    }
  }
  return $registers
}
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  set worst 0.0
  dict for {name gate} $gates {
    if {![llength [gate_registers [dict get $gate buffer]]]} continue
    set error [expr {[dict get $gate target] - [mean_arrival [gate_registers [dict get $gate buffer]] slow]}]
    set worst [expr {max($worst, abs($error))}]
    set count [expr {max(0, [dict get $gate pads] + int(round($error / 0.11)))}]
    if {$count != [dict get $gate pads]} {
      set_pads $name $count gates
      incr moved
    }
  }
  puts [format "gate round %d: %d gates, worst error %.3f ns, %d changed" $round [dict size $gates] $worst $moved]
  if {!$moved} break
  estimate_parasitics -placement
}

# Trim at both corners. A pad is mostly cell delay and the wire between pads mostly wire delay, and
# the two scale apart from slow to fast, so each padded partition tap gets a pad count and a pad
# wire that put it on the unpadded taps' arrival at both corners. The effect of one more pad and of
# a longer pad wire is measured on each tap first.
proc partition_times {} {
  set times {}
  dict for {name tap} $::taps {
    if {[dict get $tap kind] ne "partition"} continue
    dict set times $name [list [tap_arrival $name slow] [tap_arrival $name fast]]
  }
  return $times
}
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}
proc trim {} {
  global taps pad_step
  set names {}
  set fixed {}
  dict for {name tap} $taps {
    if {[dict get $tap kind] ne "partition"} continue
    if {[dict get $tap pads]} { lappend names $name } else { lappend fixed $name }
  }
  if {![llength $names]} { return 0.0 }
  set before [partition_times]
  set targets {}
  foreach corner {0 1} {
    set values [lmap name $fixed { lindex [dict get $before $name] $corner }]
    if {![llength $values]} { set values [lmap name $names { lindex [dict get $before $name] $corner }] }
    lappend targets [tcl::mathfunc::max {*}$values]
  }

  foreach name $names { set_pads $name [expr {[dict get $taps $name pads] + 1}] }
  settle
  set more_pads [partition_times]
  set steps {}
  foreach name $names {
    set_pads $name [expr {[dict get $taps $name pads] - 1}]
    dict set steps $name [expr {[dict exists $taps $name step] ? [dict get $taps $name step] : $pad_step}]
    dict set taps $name step [expr {[dict get $steps $name] + $pad_step}]
    set_pads $name [dict get $taps $name pads]
  }
  settle
  set longer [partition_times]

  foreach name $names {
    set pads [dict get $taps $name pads]
    set slopes {}
    foreach corner {0 1} {
      set base [lindex [dict get $before $name] $corner]
      lappend slopes [expr {[lindex [dict get $more_pads $name] $corner] - $base}] \
        [expr {max(1e-6, ([lindex [dict get $longer $name] $corner] - $base) / $pad_step)}]
    }
    lassign $slopes pad_slow wire_slow pad_fast wire_fast
    set best {}
    for {set count [expr {max(1, $pads - 1)}]} {$count <= $pads + 1} {incr count} {
      set error_slow [expr {[lindex $targets 0] - [lindex [dict get $before $name] 0] - ($count - $pads) * $pad_slow}]
      set error_fast [expr {[lindex $targets 1] - [lindex [dict get $before $name] 1] - ($count - $pads) * $pad_fast}]
      # Pad wire change that leaves the larger of the two errors least. Each pad stays within half a
      # step of its first place, since a long chain runs past the trunk on a partition's short branch.
      set low [expr {0.5 * $pad_step - [dict get $steps $name]}]
      set high [expr {1.5 * $pad_step - [dict get $steps $name]}]
      set candidates [list $low $high [expr {$error_slow / $wire_slow}] [expr {$error_fast / $wire_fast}]]
      if {abs($wire_slow - $wire_fast) > 1e-9} {
        lappend candidates [expr {($error_slow - $error_fast) / ($wire_slow - $wire_fast)}] \
          [expr {($error_slow + $error_fast) / ($wire_slow + $wire_fast)}]
      }
      foreach change $candidates {
        set change [expr {min(max($change, $low), $high)}]
        set worst [expr {max(abs($error_slow - $wire_slow * $change), abs($error_fast - $wire_fast * $change))}]
        if {![llength $best] || $worst < [lindex $best 0]} { set best [list $worst $count $change] }
      }
    }
    lassign $best worst count change
    dict set taps $name step [expr {round([dict get $steps $name] + $change)}]
    set_pads $name $count
    puts [format "trim %s: %.3f/%.3f ns against %.3f/%.3f, %d pads, pad wire %.1f um, expected error %.0f ps" $name \
      {*}[dict get $before $name] {*}$targets $count [expr {[dict get $taps $name step] / double($::dbu)}] [expr {1000 * $worst}]]
  }
  settle
  set times [partition_times]
  set worst 0.0
  foreach corner {0 1} {
    set values [lmap {name pair} $times { lindex $pair $corner }]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

# balance with each cluster's measured insertion
estimate_parasitics -placement
set common_arrival 0.0
set measured {}
dict for {name tap} $taps {
  dict set measured $name [expr {[dict get $tap kind] eq "partition" ? 0.0 : [cluster_insertion $name slow]}]
}
balance $measured
# The taps interact through the trunk's load, so the best of three rounds is kept.
proc pad_state {} {
  set state {}
  dict for {name tap} $::taps {
    if {[dict get $tap kind] ne "partition"} continue
    dict set state $name [list [dict get $tap pads] [expr {[dict exists $tap step] ? [dict get $tap step] : $::pad_step}]]
  }
  return $state
}
set best [list [trim] [pad_state]]
puts [format "trim round 1: partition taps within %.0f ps at both corners" [expr {1000 * [lindex $best 0]}]]
for {set round 2} {$round <= 3 && [lindex $best 0] >= 0.03} {incr round} {
  set spread [trim]
  puts [format "trim round %d: partition taps within %.0f ps at both corners" $round [expr {1000 * $spread}]]
  if {$spread < [lindex $best 0]} { set best [list $spread [pad_state]] }
}
if {[pad_state] ne [lindex $best 1]} {
  dict for {name state} [lindex $best 1] {
    lassign $state pads step
    dict set taps $name step $step
    set_pads $name $pads
  }
  settle
  puts "trim: back to the best round"
}

# The tree's own buffers stay where they are from here on, since the trunk routes end on their pins.
foreach inst [$block getInsts] {
  if {[regexp {^(clk_root|trunk_|branch_|tap_|pad_)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}
detailed_placement
global_connect
check_placement

# Report: the arrival at every tap and partition clock pin, and at every register, at both
# corners. A partition's registers lie from its pin's arrival plus the view's min clock tree path
# to its arrival plus the max one.
estimate_parasitics -placement
set insertion_limit 5.1
set tap_skew_limit 0.150
set flop_skew_limit 0.6
set report [open $reports/clock_tree.rpt w]
puts $report [format "%-16s %-9s %5s %9s %9s %9s %9s  %-11s %-11s" tap kind pads buffer_slow buffer_fast \
  pin_slow pin_fast registers_slow registers_fast]
set partition_taps {slow {} fast {}}
set flops {slow {} fast {}}
set cluster_lines {}
set register_lines {}
dict for {name tap} $taps {
  set output [arrival [[dict get $tap buffer] findITerm X]]
  set row [list $name [dict get $tap kind] [dict get $tap pads] [dict get $output slow] [dict get $output fast]]
  set spans {}
  if {[dict get $tap kind] eq "partition"} {
    foreach corner {slow fast} {
      set time [tap_arrival $name $corner]
      lappend row [format %9.3f $time]
      dict lappend partition_taps $corner $time
      set first [expr {$time + [dict get $link_window $corner min]}]
      set last [expr {$time + [dict get $link_window $corner max]}]
      dict lappend flops $corner $first $last
      lappend spans $first $last
    }
  } else {
    set times {slow {} fast {}}
    foreach iterm [cluster_registers $name] {
      set arrivals [arrival $iterm]
      foreach corner {slow fast} {
        dict lappend flops $corner [dict get $arrivals $corner]
        dict lappend times $corner [dict get $arrivals $corner]
      }
      lappend register_lines [format "%-16s %-70s %9.3f %9.3f" $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [dict get $arrivals slow] [dict get $arrivals fast]]
    }
    foreach corner {slow fast} {
      lappend row "        -"
      lappend spans [tcl::mathfunc::min {*}[dict get $times $corner]] [tcl::mathfunc::max {*}[dict get $times $corner]]
    }
  }
  puts $report [format "%-16s %-9s %5d %9.3f %9.3f %9s %9s  %5.3f-%5.3f %5.3f-%5.3f" {*}$row {*}$spans]
}
puts $report ""
puts $report [format "%-16s %-70s %9s %9s" cluster register slow_ns fast_ns]
puts $report [join $register_lines \n]
close $report

# The partition taps are the arrivals at the partitions' clock pins, driven each by its own tap buffer.
set summary [open $reports/clock_tree_summary.txt w]
foreach corner {slow fast} {
  set times [dict get $flops $corner]
  set tap_times [dict get $partition_taps $corner]
  set latest [tcl::mathfunc::max {*}$times]
  set tap_skew [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
  set flop_skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  set lines [list \
    [format "%s: partition clock pins %s ns" $corner [join [lmap time $tap_times { format %.3f $time }] " "]] \
    [format "%-4s %s: tap skew %.0f ps, limit %.0f" [expr {$tap_skew <= $tap_skew_limit ? "ok" : "FAIL"}] $corner \
      [expr {1000 * $tap_skew}] [expr {1000 * $tap_skew_limit}]] \
    [format "%-4s %s: all-register skew %.0f ps over %d top registers and 4 partitions, limit %.0f" \
      [expr {$flop_skew <= $flop_skew_limit ? "ok" : "FAIL"}] $corner [expr {1000 * $flop_skew}] \
      [expr {[llength $times] - 8}] [expr {1000 * $flop_skew_limit}]] \
    [format "%-4s %s: insertion %.3f ns, limit %.1f" [expr {$latest <= $insertion_limit ? "ok" : "FAIL"}] $corner \
      $latest $insertion_limit]]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clk_root|trunk_|branch_|tap_|pad_)} [$inst getName]]} { incr buffers }
}
puts $summary "tree buffers of the script: $buffers"
close $summary
puts "tree buffers of the script: $buffers"

write_db $::env(STAGE_OUTPUT)
