# Slew at every partition pin in the top, on the partition's Liberty model and the top's extraction (sta)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} { error "no file $path" }
  return $path
}

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/constraints/partition_pins.tcl
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set partitions {u_link0 u_link1 u_link2 u_link3}
if {![dict exists $partition_pin_slew $corner]} { error "no slew bound for corner $corner" }
set bound [dict get $partition_pin_slew $corner]

# libraries and netlist
set liberty(slow) {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
set liberty(fast) {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
if {![info exists liberty($corner)]} { error "unknown corner $corner, expected slow or fast" }
lassign $liberty($corner) cell_library sram_suffix
read_liberty [input_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty [input_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram$sram_suffix.lib]
}
set model_liberty [input_file [setting FLAT_LINK_LIBERTY]]
read_liberty $model_liberty
read_verilog [input_file [setting FLAT_TOP_NETLIST]]
link_design jrx
foreach name $partitions {
  set instance [get_cells -quiet $name]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "jrx_link" || [get_property $instance is_hierarchical] != 0} {
    error "$name is not an instance of the jrx_link model"
  }
}

# constraints and parasitics, as the model view of the model comparison reads them
proc flat_top_reference {clock} {
  proc ::clock_arrival::macros {} { return jrx_link }
  return [at_mean_arrival $clock]
}
set top_spef [input_file [setting FLAT_TOP_SPEF]]
if {![read_spef $top_spef]} { error "read_spef failed on $top_spef" }
set ::clock_tree_built 1
read_sdc [input_file $root/constraints/jrx_$mode.sdc]
set_propagated_clock [all_clocks]
if {![read_spef $top_spef]} { error "read_spef failed on $top_spef" }
puts [format "partition_slew: mode %s, corner %s, bound %.3f ns, %s, parasitics %s" $mode $corner $bound $model_liberty $top_spef]

# worst slew of each pin group, over the four partitions
set worst [dict create]
set count 0
set failures 0
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set port [get_property $pin lib_pin_name]
    set group [regsub {\[\d+\]$} $port ""]
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} { error "no $property at [get_full_name $pin]: $value" }
      set slew [expr {max($slew, $value)}]
    }
    incr count
    if {$slew > $bound} { incr failures }
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew [get_full_name $pin] $direction]
    }
  }
}
if {!$count} { error "no partition pin found" }

foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slew pin direction
  puts [format "%-4s %-36s %6.3f ns at %s (%s)" [expr {$slew <= $bound ? "ok" : "FAIL"}] \
    partition_slew/$mode/$corner/$group $slew $pin $direction]
}
set overall [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
puts [format "%-4s %-36s worst %.3f ns at %s over %d pins, bound %.3f ns, %d over" \
  [expr {$failures ? "FAIL" : "ok"}] partition_slew/$mode/$corner [lindex $overall 0] [lindex $overall 1] $count $bound $failures]
exit [expr {$failures ? 1 : 0}]
