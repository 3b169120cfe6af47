# Shapes of a stage's database for picture.py: one rectangle or polygon a line, in microns

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]
proc box {kind rect} {
  puts $::out [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}

set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend points [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
}
puts $out "die $points"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box macro [$inst getBBox]
  } elseif {[$master isCore] && ![$master isFiller]} {
    box [expr {[$master isSequential] ? "flop" : "cell"}] [$inst getBBox]
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} { box $layer $sbox }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pinbox [$bpin getBoxes] { box pin $pinbox }
  }
}
close $out
