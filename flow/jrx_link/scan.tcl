# jrx_link scan cells
# scan_replace runs ahead of the power grid, since it crashes on IHP once the grid is built.

source [file join [file dirname [file normalize [info script]]] common.tcl]
link_load 2_floorplan

set_dft_config -max_chains $link_scan_chains -clock_mixing no_mix
scan_replace

# Every scan enable joins the scan_en port now; the scan inputs are stitched by location
# after global placement.
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $pin connect $enable
  incr flops
}
set plain [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
puts "scan flops: $flops, flops left without scan: $plain"
if {$plain} {
  error "$plain flops have no scan twin"
}

link_save 3_scan
