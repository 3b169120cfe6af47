# Scan flops in place of plain ones, ahead of the grid: scan_replace crashes on IHP once it is built.
# The chains are stitched by location after global placement.

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

scan_replace

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SCD] ne "NULL"} { incr scan } else { incr plain }
}
puts "scan flops: $scan, plain flops left: $plain"
if {$plain} { error "$plain flops have no scan twin" }

write_db $::env(STAGE_OUTPUT)
