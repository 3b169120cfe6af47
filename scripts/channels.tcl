# Plain channels between neighbouring macros of one level's database (CHECK_DB)

set limit_um 40.0

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} { error "macro [$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] < 2} { error "[$block getName] has [llength $macros] macros, so no channel" }

# Two macros face each other where they overlap along one axis and a gap, or none, lies between
# them along the other. They are neighbours when no third macro reaches into that gap.
proc blocked {x0 y0 x1 y1 skip} {
  foreach macro $::macros {
    lassign $macro name bx0 by0 bx1 by1
    if {$name in $skip} continue
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
  }
  return 0
}

set failures 0
set channels 0
foreach a $macros {
  foreach b $macros {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$run_y > 0 && $run_x <= 0} {
      set gap [expr {-$run_x}]
      set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set run $run_y
    } elseif {$run_x > 0 && $run_y <= 0} {
      set gap [expr {-$run_y}]
      set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set run $run_x
    } else continue
    if {$gap > 0 && [blocked {*}$box [list $name_a $name_b]]} continue
    incr channels
    set ok [expr {$gap <= round($limit_um * $micron)}]
    if {!$ok} { incr failures }
    puts [format "%-4s channel %s | %s: %.2f um wide over %.1f um, limit %.0f" [expr {$ok ? "ok" : "FAIL"}] \
      $name_a $name_b [expr {$gap / $micron}] [expr {$run / $micron}] $limit_um]
  }
}
if {$channels == 0} { error "no neighbouring macros in [$block getName]" }

puts "channels [$block getName]: $channels channels, $failures failed"
exit [expr {$failures ? 1 : 0}]
