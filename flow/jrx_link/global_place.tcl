# jrx_link global placement, pins and scan chains

source [file join [file dirname [file normalize [info script]]] common.tcl]
link_load 4_pdn

# RePlAce counts every blockage against each fence and then diverges (GPL-0305), so the
# keep-outs and corridors are lifted for global placement and drawn again after it. The
# fences alone keep its cells out of both.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}

# first pass without pins, for the pin placer and the scan chains
global_placement -skip_io -density $link_place_density

link_pin_constraints
place_pins -hor_layers $link_pin_layer_horizontal -ver_layers $link_pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2

# Port registers beside their pins
# A register that drives an output port, or whose D pin takes an input port, goes to the row
# next to its pin and stays fixed through the timing-driven pass, so that its port path is a
# short wire. Registers next to an SRAM pin (lane read data and error bits) stay where they
# are, since the SRAM read leaves about 1.3 ns of the cycle at the slow corner.
proc link_beside_sram {inst depth} {
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
    foreach other [[$pin getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[[$driver getMaster] isBlock]} { return 1 }
      if {$depth > 1 && [$driver findITerm SCD] eq "NULL" && [link_beside_sram $driver [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

set die [$block getDieArea]
set rows(top) {}
set rows(bottom) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [$die dx] / 2} continue
  lappend rows(top) [list [$box yMin] $row]
  lappend rows(bottom) [list [$box yMin] $row]
}
set rows(top) [lmap entry [lsort -integer -decreasing -index 0 $rows(top)] {lindex $entry 1}]
set rows(bottom) [lmap entry [lsort -integer -index 0 $rows(bottom)] {lindex $entry 1}]

set port_registers {top {} bottom {}}
set kept {}
foreach port [$block getBTerms] {
  if {[regexp {^(link_clk|scan_|test_mode)} [$port getName]] || [$port getNet] eq "NULL"} continue
  set registers {}
  foreach pin [[$port getNet] getITerms] {
    set inst [$pin getInst]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$port getIoType] eq "OUTPUT" ? [$pin isOutputSignal] : [[$pin getMTerm] getName] eq "D"} { lappend registers $inst }
  }
  if {[llength $registers] != 1} continue
  set register [lindex $registers 0]
  if {[link_beside_sram $register 3]} { lappend kept [$port getName]; continue }
  set box [$port getBBox]
  set edge [expr {[$box yMin] > [$die yCenter] ? "top" : "bottom"}]
  dict lappend port_registers $edge [list [$box xCenter] $register]
}
puts "port registers left beside their SRAM: [llength $kept] ([lrange [lsort -dictionary $kept] 0 3] ...)"

# Along each edge the registers fill the outer row in pin order and spill into the next row in
# where a pin's spot is taken.
set site [[lindex $rows(top) 0] getSpacing]
set moved {}
dict for {edge entries} $port_registers {
  set free [lrepeat [llength $rows($edge)] [$die xMin]]
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x register
    set width [[$register getMaster] getWidth]
    set left [expr {($x - $width / 2) / $site * $site}]
    for {set index 0} {$index < [llength $free] - 1 && [lindex $free $index] > $left + [link_dbu 10]} {incr index} {}
    set row [lindex $rows($edge) $index]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {max($left, [lindex $free $index])}]
    set left [expr {$origin + ($left - $origin + $site - 1) / $site * $site}]
    lset free $index [expr {$left + $width}]
    $register setOrient [$row getOrient]
    $register setLocation $left [lindex [$row getOrigin] 1]
    $register setPlacementStatus FIRM
    lappend moved $register
  }
}

# A register moved into the other band joins that band's fence.
foreach register $moved {
  lassign [$register getLocation] x y
  set band [expr {$y > [$die yCenter] ? "north" : "south"}]
  set group [$block findGroup $band]
  if {[$register getGroup] ne $group} {
    if {[$register getGroup] ne "NULL"} { [$register getGroup] removeInst $register }
    $group addInst $register
    puts "[$register getName] joins the $band fence"
  }
}
puts "port registers placed beside their pins: [llength $moved]"

source [file join [file dirname [file normalize [info script]]] stitch.tcl]

# pins again, now that the chains end on placed flops
place_pins -hor_layers $link_pin_layer_horizontal -ver_layers $link_pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2

# timing- and routability-driven pass
# Without the routability mode, lane a's SRAM pins, their hold cells and the register block met
# in one spot north of the stack, and detailed routing stalled there at about 150 markers.
estimate_parasitics -placement
# The placer's own timing repair leaves no buffers behind, since they would join no fence.
global_placement -density $link_place_density -timing_driven -routability_driven -keep_resize_below_overflow 0
foreach register $moved { $register setPlacementStatus PLACED }

foreach saved $blockages {
  set blockage [odb::dbBlockage_create $block {*}[lrange $saved 0 3]]
  if {[lindex $saved 4]} { $blockage setSoft }
}

link_save 5_1_global
