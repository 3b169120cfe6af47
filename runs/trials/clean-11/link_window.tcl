# Partition register clock window on sign-off's extraction (sta): arrivals at every flop clock pin,
# grouped by the clock net at the pin, with the early and late tails and their clock paths.
# TRACE_NETLIST, TRACE_SPEF, TRACE_CORNER (slow or fast) and TRACE_SDC name the inputs.
set netlist $::env(TRACE_NETLIST)
set spef $::env(TRACE_SPEF)
set corner $::env(TRACE_CORNER)
array set liberty {slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}}
lassign $liberty($corner) cells suffix
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$suffix.lib
}
read_verilog $netlist
link_design jrx_link
read_sdc $::env(TRACE_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
set rows {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $master] || [string match RM_IHPSG13* $master]} continue
  set t [get_property $pin arrival_max_rise]
  set net [get_full_name [get_nets -of_objects $pin]]
  lappend rows [list $t [get_full_name $pin] $net]
}
set rows [lsort -real -index 0 $rows]
puts [format "flops %d window %.3f (%.3f to %.3f)" [llength $rows] [expr {[lindex $rows end 0]-[lindex $rows 0 0]}] [lindex $rows 0 0] [lindex $rows end 0]]
# histogram, 50 ps bins
set first [lindex $rows 0 0]
foreach r $rows { set b [expr {int(([lindex $r 0]-$first)/0.05)}]; incr hist($b) }
foreach b [lsort -integer [array names hist]] { puts [format "bin %.3f %5d" [expr {$first+$b*0.05}] $hist($b)] }
# per leaf net
foreach r $rows { lassign $r t p n; lappend bynet($n) $t }
set nets {}
foreach n [array names bynet] { set v [lsort -real $bynet($n)]; lappend nets [list [lindex $v 0] [lindex $v end] [llength $v] $n] }
set nets [lsort -real -index 0 $nets]
puts "earliest leaf nets:"
foreach e [lrange $nets 0 14] { puts [format "  %.3f %.3f %3d %s" {*}$e] }
set nets [lsort -real -index 1 $nets]
puts "latest leaf nets:"
foreach e [lrange $nets end-14 end] { puts [format "  %.3f %.3f %3d %s" {*}$e] }
puts "earliest pins:"; foreach r [lrange $rows 0 5] { puts "  $r" }
puts "latest pins:"; foreach r [lrange $rows end-5 end] { puts "  $r" }
foreach which {0 end} {
  set p [lindex $rows $which 1]
  puts "clock path to $p:"
  report_checks -to [string map {/CLK /D} $p] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 -group_path_count 1
}
