# Cells of the top over 100 um outside the box of the pins that they connect to (openroad), on the
# database named by TRACE_DB
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set xs {}; set ys {}; set clock 0
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] ne "SIGNAL"} { set clock 1; break }
    foreach o [$net getITerms] {
      if {[$o getInst] eq $inst} continue
      if {[[[$o getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [$o getAvgXY] ok x y
      if {!$ok} { lassign [[$o getInst] getLocation] x y }
      lappend xs $x; lappend ys $y
    }
    foreach b [$net getBTerms] { foreach p [$b getBPins] { set bb [$p getBBox]; lappend xs [$bb xMin]; lappend ys [$bb yMin] } }
  }
  if {$clock || ![llength $xs]} continue
  lassign [$inst getLocation] x y
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]; set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  set d [expr {hypot($dx,$dy)/1000.0}]
  if {$d > 100} { incr count; puts [format "%-30s %-18s at %7.1f %7.1f, %6.1f um outside box %.0f %.0f %.0f %.0f" [$inst getName] [$m getName] [expr {$x/1000.}] [expr {$y/1000.}] $d [expr {$x0/1000.}] [expr {$y0/1000.}] [expr {$x1/1000.}] [expr {$y1/1000.}]] }
}
puts "cells over 100 um outside their connections: $count"
