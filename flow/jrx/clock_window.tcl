# Register clock windows for the ECO's tap trim: the earliest and latest clock arrival at the
# registers of each partition and of the top's own, over both levels flat on sign-off's extraction
# of a routed top and of the final partition. One corner per session (FLAT_* as for the flat
# checks); the lines go to CLOCK_WINDOW_OUT as "window CORNER LEVEL EARLIEST LATEST COUNT" in ns.
#
# The arrivals are taken as make check-clock-tree takes them: the late rising edge at each
# register's clock pin, with the constraints' derates, clock gates and SRAMs left out. The
# partition's timing model gives its register window at an ideal clock edge and on its own
# extraction, 2.015 to 2.473 ns after its clock pin at slow, where the partitions of run
# jrx-clean-3b had theirs 2.25 to 2.84 ns after it, so the trim reads the window here.

source [file join [file dirname [file normalize [info script]]] .. .. scripts flat_timing_load.tcl]
if {!$flat_parasitics} { error "clock_window: no parasitics given" }
set out_path [flat_setting CLOCK_WINDOW_OUT]

set windows [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $master] || [string match RM_IHPSG13* $master]} continue
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time < -1e20 || $time > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set level [flat_level [get_full_name $pin]]
  if {![dict exists $windows $level]} {
    dict set windows $level [list $time $time 0]
  }
  lassign [dict get $windows $level] first last count
  dict set windows $level [list [expr {min($first, $time)}] [expr {max($last, $time)}] [incr count]]
}
foreach level [concat top $flat_partitions] {
  if {![dict exists $windows $level] || [lindex [dict get $windows $level] 2] < 1000} {
    error "clock_window: too few registers in $level"
  }
}
set out [open $out_path w]
dict for {level window} $windows {
  lassign $window first last count
  set line [format "window %s %s %.4f %.4f %d" $flat_corner $level $first $last $count]
  puts $out $line
  puts $line
}
close $out
