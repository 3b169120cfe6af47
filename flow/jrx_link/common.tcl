# jrx_link stage helpers

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set link_root [file normalize [file join [file dirname [info script]] .. ..]]
set link_build [expr {[info exists ::env(LINK_BUILD)] ? $::env(LINK_BUILD) : "$link_root/build/jrx_link"}]
set link_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set link_sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc link_read_libraries {{corners {slow fast}}} {
  global link_platform link_sram_views link_wide_sram link_narrow_sram
  set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
  set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
  set cell_lib(typ) sg13g2_stdcell_typ_1p20V_25C
  set sram_lib(slow) slow_1p08V_125C
  set sram_lib(fast) fast_1p32V_m55C
  set sram_lib(typ) typ_1p20V_25C
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $link_platform/lib/$cell_lib($corner).lib
    foreach macro [list $link_wide_sram $link_narrow_sram] {
      read_liberty -corner $corner $link_sram_views/lib/${macro}_$sram_lib($corner).lib
    }
  }
}

# Read a stage's database with its libraries, constraints and wire models.
proc link_load {stage {sdc flow} {corners {slow fast}}} {
  global link_build link_root link_platform link_min_routing_layer link_max_routing_layer
  link_read_libraries $corners
  read_db $link_build/$stage.odb
  read_sdc $link_root/constraints/jrx_link_$sdc.sdc
  source $link_root/flow/common/parasitics.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer
  }
}

proc link_save {stage} {
  global link_build
  write_db $link_build/$stage.odb
}

# The SRAM of a lane by master name and instance path.
proc link_sram {lane master} {
  global link_lane_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $link_lane_pattern($lane) [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "lane $lane has [llength $found] instances of $master"
  }
  return [lindex $found 0]
}

proc link_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc link_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# PHY words enter on the south edge, lane a's at the west end in front of its corridor. Lane
# b's outputs leave at the east end of the north edge, above their corridor. Every other pin
# faces the top's strip on the north edge; the clock pin is placed alone.
proc link_pin_constraints {} {
  global link_die_width link_core_margin
  set phy_a_end 250
  set east [expr {$link_die_width - $link_core_margin}]
  set_io_pin_constraint -pin_names [get_ports {phy_a[*]}] -region bottom:$link_core_margin-$phy_a_end
  set_io_pin_constraint -pin_names [get_ports {phy_b[*]}] -region bottom:[expr {$phy_a_end + 40}]-$east
  set lane_b [get_ports {lane_b_data[*] lane_b_err[*] lane_valid[1]}]
  set_io_pin_constraint -pin_names $lane_b -region top:[expr {$east - 300}]-$east
  set north {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(phy_a|phy_b|link_clk|lane_b_|lane_valid\[1\])} $name]} { lappend north $port }
  }
  set_io_pin_constraint -pin_names $north -region top:*
}

# Slack, area and the worst paths of a stage, with ideal clocks before the tree.
proc link_report {stage} {
  global link_build
  file mkdir $link_build/reports
  set block [ord::get_db_block]
  set area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {![$master isBlock]} { incr cells }
  }
  set core [$block getCoreArea]
  set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
  set setup [worst_slack -max -corner slow]
  set total [total_negative_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set summary [format "%s: setup WNS %.3f ns, TNS %.2f ns (slow); hold WNS %.3f ns (slow), %.3f ns (fast); %d cells, %.0f um2, utilization %.1f%%" \
    $stage $setup $total $hold_slow $hold_fast $cells [expr {$area / 1e6}] $utilization]
  puts $summary

  set report [open $link_build/reports/${stage}_paths.txt w]
  puts $report $summary
  puts $report "\nworst setup endpoints at slow_1p08V_125C (slack, logic depth, start, end)"
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
    }
    puts $report [format "%7.3f %3d  %s -> %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $link_build/reports/${stage}_setup.txt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 3 \
    > $link_build/reports/${stage}_hold.txt
}

# Every standard cell joins a fence. By name, lane b's cells join the south one and all others
# the north one. By location, a cell inside a fence joins it, a cell in a corridor stays free,
# and any other cell goes by name.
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
      foreach box $corridors {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set group "" }
      }
      foreach {fence box} $fences {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set group $fence }
      }
    }
    if {$group eq ""} continue
    $group addInst $inst
    incr joined
  }
  return $joined
}
