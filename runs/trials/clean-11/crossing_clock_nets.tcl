# Clock nets whose driver and some of whose sinks lie on opposite sides of the SRAM stack
# (openroad), on the database named by TRACE_DB
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set lo Inf; set hi -Inf
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; set lo [expr {min($lo,[$b yMin]/1000.0)}]; set hi [expr {max($hi,[$b yMax]/1000.0)}] } }
puts "stack y $lo to $hi"
# clock nets whose driver and some sink lie on opposite sides of the stack
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set ys {}; set drv ""
  foreach it [$net getITerms] {
    lassign [[$it getInst] getLocation] x y
    set y [expr {$y/1000.0}]
    if {[$it isOutputSignal]} { set drv [list [[$it getInst] getName] $y] } else { lappend ys $y }
  }
  if {$drv eq "" || ![llength $ys]} continue
  set dy [lindex $drv 1]
  set side [expr {$dy < $lo ? "S" : ($dy > $hi ? "N" : "M")}]
  set cross 0
  foreach y $ys { set s [expr {$y < $lo ? "S" : ($y > $hi ? "N" : "M")}]; if {$s ne $side} { incr cross } }
  if {$cross} { puts [format "%-45s driver %-40s %s y=%.0f, %d of %d sinks on the other side" [$net getName] [lindex $drv 0] $side $dy $cross [llength $ys]] }
}
