# jrx_link final checks, DEF, parasitics and timing of the routed partition

source [file join [file dirname [file normalize [info script]]] common.tcl]
set source [expr {[info exists ::env(LINK_FINAL_SOURCE)] ? $::env(LINK_FINAL_SOURCE) : "7_2_route"}]
set ::clock_tree_built 1
link_load $source
set_propagated_clock [all_clocks]

# The row below the SRAM stack ends on the stack's edge, so its Metal1 rail reaches 0.22 um into
# both lower SRAMs and touches their own Metal1. The rail is cut where it passes under them, since
# even cut back to the edge it still touched; the cells of that row keep their own rails.
proc link_clip_rails_at_srams {} {
  set block [ord::get_db_block]
  set clipped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [$inst getBBox]
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1"} continue
          set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
          if {$x1 <= [$sram xMin] || $x0 >= [$sram xMax] || $y1 <= [$sram yMin] || $y0 >= [$sram yMax]} continue
          set layer [$sbox getTechLayer]
          set type [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          if {$x0 < [$sram xMin]} { odb::dbSBox_create $swire $layer $x0 $y0 [$sram xMin] $y1 $type }
          if {$x1 > [$sram xMax]} { odb::dbSBox_create $swire $layer [$sram xMax] $y0 $x1 $y1 $type }
          incr clipped
        }
      }
    }
  }
  return $clipped
}
puts "rails clipped at the SRAMs: [link_clip_rails_at_srams]"

# layout checks
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $link_build/reports/8_antenna.rpt
report_wire_length -summary -detailed_route

# The database and the DEF are written ahead of extraction, which drops the router's patches.
link_save 8_final
write_def $link_build/8_final.def

# parasitics, with the kit's extraction rules
extract_parasitics -ext_model_file $link_platform/IHP_rcx_patterns.rules
write_spef $link_build/8_final.spef

# The extraction is read back, which annotates every corner, before the report.
read_spef $link_build/8_final.spef

link_report 8_final

# clock tree at each corner: insertion, skew, and the SRAM clock pins against the registers
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
