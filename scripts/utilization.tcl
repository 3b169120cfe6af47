# Cells and macros over the core of the placed jrx_link (CHECK_DB)

set target_pct 52.0
set tolerance_pct 3.0

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne "jrx_link"} { error "[$block getName] is not the partition jrx_link" }
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Fill and decap cells are left out, as they only take up free rows.
set area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
  set inst_area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  set area [expr {$area + $inst_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } else {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($micron * $micron)}]
if {$core_area <= 0 || $cells == 0} { error "no core or no cells in [$block getName]" }

set utilization [expr {100 * $area / $core_area}]
puts [format "jrx_link: %d cells and %.0f um2 of macros, %.0f of %.0f um2 of core" $cells $macro_area $area $core_area]
set ok [expr {abs($utilization - $target_pct) <= $tolerance_pct}]
puts [format "%-4s utilization %.1f%%, target %.0f%% within %.0f points" [expr {$ok ? "ok" : "FAIL"}] \
  $utilization $target_pct $tolerance_pct]
exit [expr {$ok ? 0 : 1}]
