# Copies the top CHECK_DB to BAD_DB with sysref rerouted on TopMetal1 and u_link0's clock tap on Metal3

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# one straight wire in place of the net's routing
proc reroute {net layer length} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint 100000 100000
  $encoder addPoint [expr {100000 + $length}] 100000
  $encoder end
  puts "[$net getName] now runs [expr {$length / 1000}] um on $layer"
}

reroute [[$block findBTerm sysref] getNet] TopMetal1 50000
reroute [[[$block findInst u_link0] findITerm link_clk] getNet] Metal3 100000
write_db $::env(BAD_DB)
