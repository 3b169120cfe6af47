# Hold repair's share of the cell area in one level's database (CHECK_DB)

set limit_pct 10.0

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Cells of the clock tree, from the clock port through buffers, inverters, delay cells and gates
set port [$block findBTerm link_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port link_clk" }
set waiting [list [$port getNet]]
array set tree {}
while {[llength $waiting]} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [info exists tree($inst)]} continue
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
    set tree($inst) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
    }
  }
}

# A hold cell is one that repair_timing -hold added (instance holdN, at any depth of the name), or
# any delay cell off the clock tree, since the flows place delay cells only to add hold time (the
# SRAM write ports). Fill, decap, taps and antenna diodes are no logic and count on neither side.
set physical {^sg13g2_(fill|decap|antennanp|tap)}
set area 0.0
set hold_area 0.0
set by_name 0
set by_master 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical [$master getName]]} continue
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  set area [expr {$area + $cell_area}]
  set named [regexp {(^|/)hold[0-9]+$} [$inst getName]]
  set delay [expr {[string match sg13g2_dlygate* [$master getName]] && ![info exists tree($inst)]}]
  if {$named} { incr by_name }
  if {$delay && !$named} { incr by_master }
  if {$named || $delay} { set hold_area [expr {$hold_area + $cell_area}] }
}
if {$area <= 0} { error "[$block getName] has no standard cells" }

set share [expr {100 * $hold_area / $area}]
puts [format "%s: %d cells named hold*, %d other delay cells, %.0f of %.0f um2 of standard cells" \
  [$block getName] $by_name $by_master $hold_area $area]
set ok [expr {$share < $limit_pct}]
puts [format "%-4s hold_share/%s %.2f%% of the cell area, limit %.0f%%" [expr {$ok ? "ok" : "FAIL"}] [$block getName] $share $limit_pct]
exit [expr {$ok ? 0 : 1}]
