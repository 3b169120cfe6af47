# Slew at every pin of the clock tree against the SDC's clock-path limit, one mode and corner per session (FLAT_*)

# Clock-path limits set in the constraints. A limit that is not a plain number can't be read.
set root [file normalize [file join [file dirname [info script]] ..]]
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "$root/constraints"}]
set files [lsort [glob -nocomplain -directory $constraints *.sdc]]
if {![llength $files]} { error "no SDC in $constraints" }
set limits {}
foreach file $files {
  set channel [open $file]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} { set value $word; break }
    }
    if {$value eq ""} { error "$file: can't read the limit of '$line'" }
    puts "clock-path limit $value ns in [file tail $file]"
    lappend limits $value
  }
}
if {![llength $limits]} {
  puts "n/a  clock_slew: no SDC in $constraints sets set_max_transition -clock_path"
  exit 0
}
set limit [tcl::mathfunc::min {*}$limits]

source [file join [file dirname [info script]] flat_timing_load.tcl]

# The clock tree's pins, from the clock ports through every cell whose output is still on the
# clock network: buffers, inverters, clock gates and muxes, and the clock pins where it ends.
set pins {}
set waiting {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [expr {[$source is_top_level_port] ? [[$source term] net] : [$source net]}]
    if {$net eq "NULL"} { error "clock source [get_full_name $source] has no net" }
    lappend waiting $net
  }
}
array set seen {}
while {[llength $waiting]} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if {[info exists seen([get_full_name $net])]} continue
  set seen([get_full_name $net]) 1
  set members [$net connected_pin_iterator]
  while {[$members has_next]} {
    set pin [$members next]
    if {[$pin is_hierarchical] || [$pin is_top_level_port]} continue
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} continue
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {![sta::is_clock $output]} continue
      lappend pins $output
      set next [$output net]
      if {$next ne "NULL"} { lappend waiting $next }
    }
  }
  $members finish
}
set pins [lsort -unique $pins]
if {[llength $pins] < 1000} { error "only [llength $pins] clock tree pins found" }

set slews {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach entry $slews {
  if {[lindex $entry 0] <= $limit} break
  lappend over [format "%s %.3f" [lindex $entry 1] [lindex $entry 0]]
}
verdict [expr {![llength $over]}] clock_slew/$flat_mode/$flat_corner [format "%d of %d pins over %.3f ns, worst %.3f ns at %s" \
  [llength $over] [llength $pins] $limit {*}[lindex $slews 0]]
foreach entry [lrange $over 0 19] { puts "  $entry" }

puts "clock_slew $flat_mode $flat_corner: $flat_failures failed"
exit [expr {$flat_failures ? 1 : 0}]
