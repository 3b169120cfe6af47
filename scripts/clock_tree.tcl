# Insertion delay and skew of the clock over both levels flat, one corner per session (FLAT_*)

source [file join [file dirname [info script]] flat_timing_load.tcl]

# the specification's limits, ns
set insertion_limit 5.1
set tap_skew_limit 0.150
set flop_skew_limit 0.6

if {!$flat_parasitics} { puts "note: no parasitics read, so wire delays are left out" }

# Arrivals are the late rising edge at each pin, with the SDC's derates, so they are the
# insertion delay from link_clk. Clock gates are no sinks of the tree.
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time < -1e20 || $time > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Register and SRAM clock pins. The SRAMs count for insertion but not for skew, since their
# clock pins may be set early on purpose.
set sinks {}
set flops {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $master]} continue
  set sink [list [late_arrival $pin] [get_full_name $pin] $master]
  lappend sinks $sink
  if {![string match RM_IHPSG13* $master]} { lappend flops $sink }
}
if {[llength $flops] < 1000} { error "only [llength $flops] flop clock pins found" }
set sinks [lsort -real -index 0 $sinks]
set flops [lsort -real -index 0 $flops]
lassign [lindex $sinks end] latest latest_pin
lassign [lindex $flops 0] first first_pin
lassign [lindex $flops end] last last_pin

# figures for each level and for the SRAMs
foreach sink $sinks {
  lassign $sink time name master
  set group [expr {[regexp {^(u_link[0-3])/} $name -> partition] ? $partition : "top"}]
  if {[string match RM_IHPSG13* $master]} { set group "$group SRAMs" }
  lappend times($group) $time
}
foreach group [lsort [array names times]] {
  set values [lsort -real $times($group)]
  puts [format "%-15s %6d pins, arrival %.3f to %.3f ns" $group [llength $values] [lindex $values 0] [lindex $values end]]
}

verdict [expr {$latest <= $insertion_limit}] insertion/$flat_corner \
  [format "%.3f ns at %s, limit %.1f" $latest $latest_pin $insertion_limit]
verdict [expr {$last - $first <= $flop_skew_limit}] flop_skew/$flat_corner \
  [format "%.3f ns over %d flops, %s at %.3f to %s at %.3f, limit %.1f" [expr {$last - $first}] [llength $flops] \
    $first_pin $first $last_pin $last $flop_skew_limit]

# Partition taps. The arrival at a partition's clock pin is read at the leaf pins inside it that
# the pin's net reaches, which is the root buffer of its tree.
set taps {}
foreach partition $flat_partitions {
  set net [get_nets -quiet $partition/link_clk]
  if {[llength $net] != 1} { error "$partition has no net link_clk" }
  set arrival ""
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical] || ![string match $partition/* [get_full_name $pin]]} continue
    if {[get_property $pin direction] ne "input"} continue
    set time [late_arrival $pin]
    if {$arrival eq "" || $time > $arrival} { set arrival $time }
  }
  $pins finish
  if {$arrival eq ""} { error "$partition/link_clk reaches no leaf pin inside $partition" }
  puts [format "tap %-8s %.3f ns" $partition $arrival]
  lappend taps $arrival
}
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
verdict [expr {$spread <= $tap_skew_limit}] tap_skew/$flat_corner [format "%.3f ns, limit %.3f" $spread $tap_skew_limit]

puts "clock_tree $flat_corner: $flat_failures failed"
exit [expr {$flat_failures ? 1 : 0}]
