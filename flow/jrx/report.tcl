# Placed timing and outline figures of the top for one constraint set (TOP_SDC)
# Clocks are ideal, so every register and every partition clock pin is clocked at 0 ns and the
# partitions' arcs are taken as their Liberty views give them.

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set mode $::env(REPORT_MODE)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
estimate_parasitics -placement

# outline and area figures
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$corners size]} {incr i} {
  lappend outline [ord::dbu_to_microns [[$corners get $i] getX]] [ord::dbu_to_microns [[$corners get $i] getY]]
}
set die_area 0.0
set count [expr {[llength $outline] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set die_area [expr {$die_area + [lindex $outline [expr {2 * $i}]] * [lindex $outline [expr {2 * $j + 1}]] - \
    [lindex $outline [expr {2 * $j}]] * [lindex $outline [expr {2 * $i + 1}]]}]
}
set die_area [expr {abs($die_area) / 2}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set die [$block getDieArea]
set figures [open $reports/figures.txt w]
puts $figures [format "die_width_um %.1f\ndie_height_um %.1f\ndie_area_um2 %.0f" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $die_area]
puts $figures [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nrow_area_um2 %.0f" $cells $cell_area $macro_area $row_area]
puts $figures [format "utilization_pct %.1f\nrow_utilization_pct %.1f" \
  [expr {100 * ($cell_area + $macro_area) / $die_area}] [expr {100 * $cell_area / $row_area}]]
puts $figures [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures

# paths
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/${mode}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${mode}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.rpt

# A summary of the worst setup paths: stages, logic depth without buffers, and the Manhattan length of
# their nets from driver to load.
set summary [open $reports/${mode}_worst_paths.txt w]
puts $summary [format "%-8s %-6s %-6s %-8s %s -> %s" slack stages logic wire_um startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 30 -sort_by_slack] {
  set path [$path_end path]
  set pins {}
  foreach pin [lreverse [$path pins]] {
    if {![llength $pins] && [sta::is_clock $pin]} continue
    lappend pins $pin
  }
  set stages 0
  set logic 0
  set wire 0.0
  set previous ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      set pin_box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    }
    if {$previous ne "" && [$pin is_load]} {
      lassign $previous px py
      set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
    }
    if {[$pin is_driver]} {
      set previous [list $x $y]
      if {![$pin is_top_level_port]} {
        incr stages
        if {![regexp {_(buf|inv)_} [get_name [[$pin instance] liberty_cell]]]} { incr logic }
      }
    }
  }
  puts $summary [format "%-8.3f %-6d %-6d %-8.0f %s -> %s" [sta::time_sta_ui [$path_end slack]] $stages $logic [ord::dbu_to_microns [expr {int($wire)}]] \
    [get_full_name [lindex $pins 0]] [get_full_name [$path pin]]]
}
close $summary
