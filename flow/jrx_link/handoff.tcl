# jrx_link hand-off views from the final database, one corner per session (LINK_CORNER)
# With several corners loaded, every timing model would get the slow corner's clock-to-output.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join [file dirname [file normalize [info script]]] lef_antenna.tcl]
source [file join [file dirname [file normalize [info script]]] model.tcl]
set corner $::env(LINK_CORNER)
set final $link_build/views/final
file mkdir $final

# The model is written without input drivers, since write_timing_model would add the clock
# port's driver to every arc. scan_en is left free, so that the model has the scan arcs beside
# the mission ones. test_mode stays low, so rst_n reaches only the retiming register.
set ::link_views_undriven 1
set ::clock_tree_built 1
link_load 8_final func $corner
unset_case_analysis [get_ports scan_en]
set_input_delay -clock link_clk 1.0 [get_ports scan_en]
set_propagated_clock [all_clocks]
# The final extraction at this corner's capacitance scale, as sign-off extracts each corner
link_scaled_spef $link_build/8_final.spef $corner $final/jrx_link_$corner.spef
read_spef $final/jrx_link_$corner.spef
file delete $final/jrx_link_$corner.spef
set_clock_latency -source 0 [all_clocks]

# clock figures at this corner
set flops {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *gcp* $master]} continue
  set time [get_property $pin arrival_max_rise]
  if {[string match RM_* $master]} {
    lappend srams [list [get_full_name $pin] $time [get_property $pin slew_max_rise]]
  } else {
    lappend flops $time
  }
}
set flops [lsort -real $flops]
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set report [open $link_build/reports/8_clock_$corner.txt w]
puts $report [format "%s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
  $corner [llength $flops] [lindex $flops 0] [lindex $flops end] $mean [expr {[lindex $flops end] - [lindex $flops 0]}]]
foreach sram $srams {
  lassign $sram name time slew
  puts $report [format "%s: %s at %.3f ns (%+.3f ns from the register mean), slew %.3f ns" \
    $corner $name $time [expr {$time - $mean}] $slew]
}
close $report
report_clock_skew -scenes $corner > $link_build/reports/8_clock_skew_$corner.txt

link_write_model $corner $final/jrx_link_$corner.lib
if {$corner ne "slow"} {
  exit
}

# netlist without fill cells
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/jrx_link.v

# Abstract: Metal1 to Metal4 are blocked over the whole partition. Metal5 keeps its own shapes
# (the SRAM straps and the via pads under TopMetal1), and TopMetal1 holds nothing but the
# supply pins. The top turns two of the four copies, so the abstract allows every rotation.
set lef $final/jrx_link.lef
write_abstract_lef -bloat_occupied_layers $lef.occupied
write_abstract_lef -bloat_factor 0 $lef.shapes

# obstruction lines of one abstract, by layer
proc link_obstructions {path} {
  set file [open $path]
  set layers {}
  set inside 0
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s*END} $line]} break
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    dict lappend layers $layer $line
  }
  close $file
  return $layers
}
set full [link_obstructions $lef.occupied]
set real [link_obstructions $lef.shapes]

set in [open $lef.occupied]
set out [open $lef w]
set skip 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*CLASS BLOCK\s*;} $line]} {
    puts $out $line
    puts $out "  SYMMETRY X Y R90 ;"
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    puts $out $line
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      if {![dict exists $full $layer]} { error "the abstract does not block $layer" }
      puts $out "    LAYER $layer ;\n[join [dict get $full $layer] \n]"
    }
    if {[dict exists $real Metal5]} {
      puts $out "    LAYER Metal5 ;\n[join [dict get $real Metal5] \n]"
    }
    set skip 1
    continue
  }
  if {$skip && [regexp {^\s*END\s*$} $line]} { set skip 0 }
  if {!$skip} { puts $out $line }
}
close $in
close $out
file delete $lef.occupied $lef.shapes
link_lef_antennas $lef
puts "views written to $final"
