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

source [file join [file dirname [file normalize [info script]]] stitch.tcl]

link_pin_constraints
place_pins -hor_layers $link_pin_layer_horizontal -ver_layers $link_pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2

# timing- and routability-driven pass
# Without the routability mode, lane a's SRAM pins, their hold cells and the register block met
# in one spot north of the stack, and detailed routing stalled there at about 150 markers.
estimate_parasitics -placement
# The placer's own timing repair leaves no buffers behind, since they would join no fence.
global_placement -density $link_place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

foreach saved $blockages {
  set blockage [odb::dbBlockage_create $block {*}[lrange $saved 0 3]]
  if {[lindex $saved 4]} { $blockage setSoft }
}

link_save 5_1_global
