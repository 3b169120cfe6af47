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

# Parasitics. The partition's SPEF is read once for each instance under its path, after the
# top's: OpenSTA then hangs each partition's piece of a net that crosses its edge on the top's
# network of that net at the partition pin. Read the other way round, the top's network would
# replace those pieces. Both files keep / inside flat names with | as their divider, which sta
# resolves with its own divider left at /. Without FLAT_TOP_SPEF and FLAT_LINK_SPEF the wires
# are ideal, which only the clock checks accept.
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set link_spef [expr {[info exists ::env(FLAT_LINK_SPEF)] ? $::env(FLAT_LINK_SPEF) : ""}]
if {($top_spef eq "") != ($link_spef eq "")} { error "FLAT_TOP_SPEF and FLAT_LINK_SPEF must be given together" }
set flat_parasitics [expr {$top_spef ne ""}]
if {$flat_parasitics} {
  foreach {path design} [list $top_spef jrx $link_spef jrx_link] {
    set channel [open [flat_file $path]]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $header -> spef_design] || $spef_design ne $design} {
      error "$path is no SPEF of $design"
    }
  }
}
proc flat_read_parasitics {} {
  global top_spef link_spef flat_partitions
  if {![read_spef $top_spef]} { error "read_spef failed on $top_spef" }
  foreach name $flat_partitions {
    if {![read_spef -path $name $link_spef]} { error "read_spef failed on $link_spef for $name" }
  }
}

# The top's SDC takes its port reference from this, when it is defined, in place of
# at_mean_arrival. In the top's own run the partitions are macros, whose registers the mean
# leaves out, so here too the reference is the top register nearest the mean over the top's
# registers alone. Over both levels' registers the mean came about 0.15 ns earlier.
proc flat_top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins
  set top [sta::top_instance]
  set own {}
  dict for {pin corners} $pins {
    if {[[$pin instance] parent] eq $top} { dict set own $pin $corners }
  }
  if {![dict size $own]} { error "flat_top_reference: $name reaches no register of the top" }
  set times {}
  dict for {pin corners} $own { dict for {corner time} $corners { dict lappend times $corner $time } }
  set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "flat_top_reference: $name reaches every top register inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  set ::flat_top_referenced 1
  return [list -clock $name -reference_pin $pin]
}

# The mode's constraints, with the clock propagated through the built tree. The SDC places its
# port budgets from the registers' clock arrivals, so the parasitics come first. set_load in the
# SDC comes after them, so they are read again to time the ports' loads.
# FLAT_SDC names a written-out SDC, such as the hand-off's, which has its reference register by name.
set flat_constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "$flat_root/constraints"}]
set flat_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : ""}]
if {$flat_parasitics} { flat_read_parasitics }
set ::clock_tree_built 1
read_sdc [flat_file [expr {$flat_sdc ne "" ? $flat_sdc : "$flat_constraints/jrx_$flat_mode.sdc"}]]
set_propagated_clock [all_clocks]
if {$flat_parasitics} { flat_read_parasitics }
puts [format "flat: mode %s, corner %s, %d instances, parasitics %s" $flat_mode $flat_corner \
  [llength [get_cells -hierarchical *]] [expr {$flat_parasitics ? "$top_spef, $link_spef" : "none (ideal wires)"}]]

foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "note [lindex [split $key ,] 0] port budgets from [get_full_name $pin], the top register nearest the mean arrival"
}
if {$flat_sdc eq "" && ![info exists ::flat_top_referenced]} { error "the top's SDC took its reference from no flat_top_reference" }

# Every driver with a load must be annotated in full, in each partition and in the top. Those
# without parasitics drive nothing (unused SRAM outputs, dummy clock loads).
proc flat_level {name} {
  return [expr {[regexp {^(u_link[0-3])/} $name -> partition] ? $partition : "top"}]
}
if {$flat_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set loaded {}
  foreach level [concat top $flat_partitions] {
    foreach count {drivers unannotated partial loaded} { set annotated($level,$count) 0 }
  }
  foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      set found($section) $count
      continue
    }
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "the parasitic annotation report names no pin $name" }
    if {[$pin net] eq "NULL"} continue
    set level [flat_level $name]
    incr annotated($level,$section)
    if {$section eq "partial"} continue
    set members [[$pin net] connected_pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {![$member is_hierarchical] && [$member is_load]} {
        incr annotated($level,loaded)
        lappend loaded $name
        break
      }
    }
    $members finish
  }
  if {![info exists found(unannotated)] || ![info exists found(partial)]} { error "no parasitic annotation report" }

  # Driven nets of each level: leaf outputs on a net, and the top's inputs
  proc flat_count_drivers {instance level} {
    upvar #0 annotated annotated
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] && [$pin net] ne "NULL"} { incr annotated($level,drivers) }
    }
    $pins finish
  }
  set top [sta::top_instance]
  flat_count_drivers $top top
  set children [$top child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[$child is_leaf]} { flat_count_drivers $child top; continue }
    set level [get_name $child]
    if {$level ni $flat_partitions} { error "unexpected hierarchical instance $level" }
    set cells [$child child_iterator]
    while {[$cells has_next]} { flat_count_drivers [$cells next] $level }
    $cells finish
  }
  $children finish

  set missing 0
  foreach level [concat top $flat_partitions] {
    set drivers $annotated($level,drivers)
    set partial $annotated($level,partial)
    set loaded_bare $annotated($level,loaded)
    set bare [expr {$annotated($level,unannotated) - $loaded_bare}]
    set done [expr {$drivers - $annotated($level,unannotated) - $partial}]
    puts [format "parasitics %-7s %6d of %6d driven nets annotated, %d partly, %d with a load and %d without left bare" \
      $level $done $drivers $partial $loaded_bare $bare]
    if {$done <= 0} { error "$level has no parasitics" }
    incr missing [expr {$partial + $loaded_bare}]
  }
  if {$missing} { error "parasitics missing on $missing driven nets: [lrange $loaded 0 4]" }
}

# Verdict lines and the count of failures
set flat_failures 0
proc verdict {ok item detail} {
  global flat_failures
  puts [format "%-4s %-30s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} { incr flat_failures }
}
