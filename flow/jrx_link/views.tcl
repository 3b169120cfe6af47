# jrx_link abstract and timing views for the top, one corner per session
# With several corners loaded, every model would get the slow corner's clock-to-output.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] lef_antenna.tcl]
source [file join [file dirname [file normalize [info script]]] model.tcl]
set corner $::env(LINK_CORNER)
set stage $::env(LINK_VIEWS_SOURCE)

# The views are written without input drivers, since write_timing_model would add the clock
# port's driver to every arc. scan_en is left free, so the model has the scan arcs beside the
# mission ones; test_mode stays low, so rst_n reaches only the retiming register.
# From the clock-tree stage on, the views carry the built tree's insertion.
set ::link_views_undriven 1
set built [expr {![string match {[45]_*} $stage]}]
if {$built} {
  set ::clock_tree_built 1
}
link_load $stage func $corner
unset_case_analysis [get_ports scan_en]
set_input_delay -clock link_clk 1.0 [get_ports scan_en]
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$built || [string match 5_* $stage]} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $link_build/views
link_write_model $corner $link_build/views/jrx_link_$corner.lib
if {$corner ne "slow"} {
  puts "views of $stage written for $corner"
  exit
}

# Abstract: Metal1 to Metal5 are blocked over the whole partition, since the grid's via stacks
# reach Metal5 at every TopMetal1 strap. TopMetal1 holds nothing but the supply pins, and the
# top may turn the block.
set lef $link_build/views/jrx_link.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set done [regsub {\s+LAYER TopMetal1 ;\s+RECT[^;]*;(\s+END\s+END jrx_link)} $text {\1} text]
incr done [regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y R90 ;" text]
if {$done != 2} {
  error "the abstract's obstructions are not as expected"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
link_lef_antennas $lef
puts "views of $stage written for $corner"
