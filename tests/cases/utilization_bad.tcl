# Copies the partition CHECK_DB to BAD_DB with its outline and rows a third taller

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set extra [expr {[$die dy] / 3 / [$site getHeight] * [$site getHeight]}]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $extra}]]
set y [expr {[$core yMax] + $extra - [$site getHeight]}]
odb::dbRow_create $block extra_row $site [$core xMin] $y R0 HORIZONTAL \
  [expr {[$core dx] / [$site getWidth]}] [$site getWidth]
puts "outline now [expr {[$die dx] / 1000.0}] x [expr {([$die dy] + $extra) / 1000.0}] um"
write_db $::env(BAD_DB)
