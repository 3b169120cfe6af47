# Both levels flat in sta: one corner, one mode, the final netlists and each level's parasitics

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc flat_file {path} {
  if {![file isfile $path] || ![file readable $path]} { error "no file $path" }
  return $path
}

set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_corner [flat_setting FLAT_CORNER]
set flat_mode [flat_setting FLAT_MODE]
set flat_partitions {u_link0 u_link1 u_link2 u_link3}

# Liberty, one corner per session
set liberty(slow) {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
set liberty(fast) {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
if {![info exists liberty($flat_corner)]} { error "unknown corner $flat_corner, expected slow or fast" }
lassign $liberty($flat_corner) cell_library sram_suffix
read_liberty [flat_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty [flat_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$sram_suffix.lib]
}

# The partition's Liberty view is not read, so that jrx_link links to its netlist.
read_verilog [flat_file [flat_setting FLAT_LINK_NETLIST]]
read_verilog [flat_file [flat_setting FLAT_TOP_NETLIST]]
link_design jrx
foreach name $flat_partitions {
  set instance [get_cells -quiet $name]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "jrx_link" || [get_property $instance is_hierarchical] != 1} {
    error "$name is not a linked jrx_link netlist"
  }
  if {[llength [get_cells -quiet $name/*]] < 100} { error "$name links to an empty jrx_link" }
}

# Parasitics. The partition's are read once for each instance under its path. A net that crosses
# a partition's edge would then keep only the piece on its driver's side, so flat_timing_spef.py
# joins the pieces of each such net, and that network is read last. Without FLAT_TOP_SPEF and
# FLAT_LINK_SPEF the wires are ideal, which only the clock checks accept.
proc flat_read_spef {path {instance ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  if {$divider eq ""} { error "$path has no *DIVIDER line" }
  sta::set_path_divider $divider
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
  sta::set_path_divider /
}

set flat_parasitics 0
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set link_spef [expr {[info exists ::env(FLAT_LINK_SPEF)] ? $::env(FLAT_LINK_SPEF) : ""}]
if {($top_spef eq "") != ($link_spef eq "")} { error "FLAT_TOP_SPEF and FLAT_LINK_SPEF must be given together" }
proc flat_read_parasitics {} {
  global top_spef link_spef joined_spef flat_partitions
  flat_read_spef $top_spef
  foreach name $flat_partitions { flat_read_spef $link_spef $name }
  flat_read_spef $joined_spef
}
if {$top_spef ne ""} {
  flat_file $top_spef
  flat_file $link_spef
  close [file tempfile joined_spef .spef]
  puts [exec python3 $flat_root/scripts/flat_timing_spef.py $top_spef $link_spef $joined_spef {*}$flat_partitions]
  flat_read_parasitics
  set flat_parasitics 1
}

# The mode's constraints, with the clock propagated through the built tree. set_load in the SDC
# comes after the parasitics, so they are read again to time the ports' loads.
set flat_constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "$flat_root/constraints"}]
set ::clock_tree_built 1
read_sdc [flat_file $flat_constraints/jrx_$flat_mode.sdc]
set_propagated_clock [all_clocks]
if {$flat_parasitics} {
  flat_read_parasitics
  file delete $joined_spef
}
puts [format "flat: mode %s, corner %s, %d instances, parasitics %s" $flat_mode $flat_corner \
  [llength [get_cells -hierarchical *]] [expr {$flat_parasitics ? "$top_spef, $link_spef" : "none (ideal wires)"}]]

# Every driver with a load must be annotated in full. Those without parasitics drive nothing
# (unused SRAM outputs, dummy clock loads).
if {$flat_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set loaded {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      set found($section) $count
      continue
    }
    if {$section ne "none" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} continue
    set members [[$pin net] connected_pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {![$member is_hierarchical] && [get_property $member direction] eq "input"} { lappend loaded $name; break }
    }
    $members finish
  }
  if {![info exists found(none)] || ![info exists found(partial)]} { error "no parasitic annotation report" }
  puts "parasitics: $found(none) drivers without a load left unannotated, $found(partial) partly annotated"
  if {$found(partial) || [llength $loaded]} {
    error "parasitics missing on [expr {$found(partial) + [llength $loaded]}] driven nets: [lrange $loaded 0 4]"
  }
}

# Verdict lines and the count of failures
set flat_failures 0
proc verdict {ok item detail} {
  global flat_failures
  puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} { incr flat_failures }
}
