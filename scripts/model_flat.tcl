# Partition pin slacks by its Liberty model or flat (sta), and their differences (tclsh)

# Comparison of a model and a flat table, in tclsh
if {[info commands link_design] eq ""} {
  proc fail {message} {
    puts stderr "FAIL model_flat: $message"
    exit 1
  }

  proc read_table {path view} {
    if {![file isfile $path] || ![file readable $path]} { fail "no table $path" }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set table [dict create view "" reference "" groups "" pins {} count ""]
    set number {-?\d+\.\d+|-}
    foreach line $lines {
      if {[dict get $table count] ne ""} {
        fail "$path: line after the pin count: '$line'"
      } elseif {[regexp {^view (\S+) (\S+) (\S+)$} $line -> name mode corner]} {
        if {$name ne $view} { fail "$path is a $name table, expected $view" }
        dict set table view [list $mode $corner]
      } elseif {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
        dict set table reference "$clock $pin"
      } elseif {[regexp {^groups( \S+)+$} $line]} {
        dict set table groups [lrange $line 1 end]
      } elseif {[regexp "^pin (\\S+) (\\S+) ($number) ($number)\$" $line -> pin group setup hold]} {
        if {[dict exists $table pins $pin]} { fail "$path: pin $pin twice" }
        dict set table pins $pin [list $group $setup $hold]
      } elseif {[regexp {^pins (\d+)$} $line -> count]} {
        dict set table count $count
      } else {
        fail "$path: unparsed line '$line'"
      }
    }
    foreach key {view reference groups} {
      if {[dict get $table $key] eq ""} { fail "$path has no $key line" }
    }
    if {[dict get $table count] eq ""} { fail "$path ends without its pin count, the session stopped early" }
    if {[dict get $table count] != [dict size [dict get $table pins]]} {
      fail "$path lists [dict size [dict get $table pins]] pins, its count says [dict get $table count]"
    }
    if {![dict size [dict get $table pins]]} { fail "$path lists no pin" }
    return $table
  }

  if {$argc != 2} { fail "usage: tclsh model_flat.tcl MODEL_TABLE FLAT_TABLE" }
  lassign $argv model_path flat_path
  set model [read_table $model_path model]
  set flat [read_table $flat_path flat]
  if {[dict get $model view] ne [dict get $flat view]} {
    fail "the tables are of [join [dict get $model view] /] and [join [dict get $flat view] /]"
  }
  set session [join [dict get $model view] /]

  # Same pins, same groups
  set model_pins [dict get $model pins]
  set flat_pins [dict get $flat pins]
  set only {}
  foreach {pin row} $model_pins { if {![dict exists $flat_pins $pin]} { lappend only "$pin (model)" } }
  foreach {pin row} $flat_pins { if {![dict exists $model_pins $pin]} { lappend only "$pin (flat)" } }
  if {[llength $only]} { fail "$session: [llength $only] pins in one table only: [lrange $only 0 9]" }
  if {[dict get $model groups] ne [dict get $flat groups]} {
    fail "$session: the tables' groups differ, [dict get $model groups] and [dict get $flat groups]"
  }
  set groups [dict create]
  foreach group [dict get $model groups] { dict set groups $group {} }
  foreach pin [lsort -dictionary [dict keys $model_pins]] {
    set group [lindex [dict get $model_pins $pin] 0]
    if {[lindex [dict get $flat_pins $pin] 0] ne $group} { fail "$session: $pin is in group $group by the model, [lindex [dict get $flat_pins $pin] 0] flat" }
    if {![dict exists $groups $group]} { fail "$session: $pin is in group $group, which the tables do not list" }
    dict lappend groups $group $pin
  }
  dict for {group pins} $groups {
    if {![llength $pins]} { fail "$session: no pin in group $group" }
  }

  # Largest model - flat difference for each group and side
  # Bars on model minus flat slack: at most 20 ps optimistic and 150 ps pessimistic at every pin
  set optimism_bar 0.020
  set pessimism_bar -0.150
  set untimed {}
  set unconstrained {}
  set outside {}
  set extremes [dict create]
  puts "model_flat $session: [dict size $model_pins] pins, model - flat in ns"
  puts "reference model [dict get $model reference], flat [dict get $flat reference]"
  if {[lindex [dict get $model reference] 1] ne [lindex [dict get $flat reference] 1]} {
    puts "note $session: the port budgets count from different registers in the two views"
  }
  puts [format "%-10s %5s  %-36s %-36s %-36s %s" group pins "setup most optimistic" "setup most pessimistic" \
    "hold most optimistic" "hold most pessimistic"]
  dict for {group pins} $groups {
    set line [format "%-10s %5d" $group [llength $pins]]
    foreach side {setup hold} column {1 2} {
      set high {}
      set low {}
      foreach pin $pins {
        set by_model [lindex [dict get $model_pins $pin] $column]
        set by_flat [lindex [dict get $flat_pins $pin] $column]
        if {$by_model eq "-" && $by_flat eq "-"} {
          lappend unconstrained "$pin $side"
          continue
        }
        if {$by_model eq "-" || $by_flat eq "-"} {
          lappend untimed "$pin $side: model $by_model, flat $by_flat"
          continue
        }
        set difference [expr {$by_model - $by_flat}]
        if {$difference > $optimism_bar || $difference < $pessimism_bar} {
          lappend outside [format "%s %s %+.3f (model %.3f, flat %.3f)" $pin $side $difference $by_model $by_flat]
        }
        if {![llength $high] || $difference > [lindex $high 0]} { set high [list $difference $pin] }
        if {![llength $low] || $difference < [lindex $low 0]} { set low [list $difference $pin] }
      }
      foreach worst [list $high $low] {
        if {![llength $worst]} {
          append line [format "  %-35s" "none timed in both views"]
        } else {
          append line [format "  %+7.3f %-27s" {*}$worst]
        }
      }
      if {[llength $high]} {
        if {![dict exists $extremes $side] || [lindex $high 0] > [lindex [dict get $extremes $side] 0 0]} {
          dict set extremes $side [list $high [expr {[dict exists $extremes $side] ? [lindex [dict get $extremes $side] 1] : $low}]]
        }
        if {[lindex $low 0] < [lindex [dict get $extremes $side] 1 0]} {
          dict set extremes $side [list [lindex [dict get $extremes $side] 0] $low]
        }
      }
    }
    puts [string trimright $line]
  }

  foreach side {setup hold} {
    if {![dict exists $extremes $side]} {
      puts "largest $side $session: none, no pin timed in both views"
      continue
    }
    lassign [dict get $extremes $side] high low
    puts [format "largest %s %s: optimism %+.3f ns at %s, pessimism %+.3f ns at %s" $side $session {*}$high {*}$low]
  }
  foreach entry $untimed { puts "untimed $session: $entry" }
  puts "untimed $session: [llength $untimed] pin sides timed in one view only, [llength $unconstrained] in neither"
  foreach entry $outside { puts "outside $session: $entry" }
  if {[llength $outside] || [llength $untimed]} {
    puts [format "FAIL model_flat %s: %d pin sides outside %+.3f to %+.3f ns, %d timed in one view only" $session [llength $outside] \
      $optimism_bar $pessimism_bar [llength $untimed]]
    exit 1
  }
  puts [format "ok   model_flat %s: every pin within %+.3f to %+.3f ns" $session $optimism_bar $pessimism_bar]
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} { error "no file $path" }
  return $path
}

set view [setting FLAT_VIEW]
set table_path [setting FLAT_TABLE]
file delete $table_path

# Flat, as flat_timing.tcl loads it
if {$view eq "flat"} {
  source [file join [file dirname [info script]] flat_timing_load.tcl]
  if {!$flat_parasitics} { error "flat timing needs both levels' parasitics (FLAT_TOP_SPEF, FLAT_LINK_SPEF)" }
  set mode $flat_mode
  set corner $flat_corner
  set partitions $flat_partitions
} elseif {$view ne "model"} {
  error "FLAT_VIEW is $view, expected model or flat"
}

# The top with the partition's Liberty model
if {$view eq "model"} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set partitions {u_link0 u_link1 u_link2 u_link3}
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

  set top_spef [input_file [setting FLAT_TOP_SPEF]]
  set channel [open $top_spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $header -> spef_design] || $spef_design ne "jrx"} {
    error "$top_spef is no SPEF of jrx"
  }

  # The SDC's hook for the flat run takes the port reference here too. Without a database,
  # sdc.tcl finds no macros and would put the partitions' clock pins into the mean, which the
  # top's own run takes over the top's registers alone, so it is told the partition's name.
  proc flat_top_reference {clock} {
    proc ::clock_arrival::macros {} { return jrx_link }
    set ::model_referenced 1
    return [at_mean_arrival $clock]
  }

  # Parasitics read again after the SDC, for its set_load
  set root [file normalize [file join [file dirname [info script]] ..]]
  set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "$root/constraints"}]
  if {![read_spef $top_spef]} { error "read_spef failed on $top_spef" }
  set ::clock_tree_built 1
  read_sdc [input_file $constraints/jrx_$mode.sdc]
  set_propagated_clock [all_clocks]
  if {![read_spef $top_spef]} { error "read_spef failed on $top_spef" }
  if {![info exists ::model_referenced]} { error "the top's SDC took its reference from no flat_top_reference" }
  puts [format "model: mode %s, corner %s, %d instances, %s, parasitics %s" $mode $corner \
    [llength [get_cells *]] $model_liberty $top_spef]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "note [lindex [split $key ,] 0] port budgets from [get_full_name $pin], the top register nearest the mean arrival"
  }

  # Every driver with a load annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set bare 0
  set missing {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      set found($section) $count
      continue
    }
    if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "the parasitic annotation report names no pin $name" }
    if {$section eq "partial"} { lappend missing $name; continue }
    if {[$pin net] eq "NULL"} { incr bare; continue }
    set loaded 0
    set members [[$pin net] connected_pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {![$member is_hierarchical] && [$member is_load]} { set loaded 1 }
    }
    $members finish
    if {$loaded} { lappend missing $name } else { incr bare }
  }
  if {![info exists found(unannotated)] || ![info exists found(partial)]} { error "no parasitic annotation report" }
  puts "parasitics top: $found(unannotated) drivers unannotated, $bare of them without a load, $found(partial) partly"
  if {[llength $missing]} { error "parasitics missing on [llength $missing] driven nets: [lrange $missing 0 4]" }
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Partition ports by interface, as in flat_timing.tcl
set groups(func) {
  phy {phy_a phy_b} release {rel_strobe rel_enable} ring_in {ring_in_valid ring_in_data}
  ring_out {ring_out_valid ring_out_data} lane {lane_a_data lane_a_err lane_b_data lane_b_err lane_valid}
  status {stat_ready stat_sync_req} reset {rst_n}
}
set untimed(func) {link_clk scan_en test_mode scan_in scan_out}
set groups(shift) {
  scan_in {scan_in} scan_out {scan_out} release {rel_strobe rel_enable} ring_in {ring_in_valid ring_in_data}
  ring_out {ring_out_valid ring_out_data} lane {lane_a_data lane_a_err lane_b_data lane_b_err lane_valid}
  status {stat_ready stat_sync_req}
}
set untimed(shift) {link_clk scan_en test_mode phy_a phy_b rst_n}
if {![info exists groups($mode)]} { error "no partition port groups for mode $mode" }

# Flat, the worst slack at the leaf loads on the far side of the pin, as in flat_timing.tcl
proc port_slacks {pin partition} {
  set input [expr {[get_property $pin direction] eq "input"}]
  set slacks {max {} min {}}
  if {[$pin net] eq "NULL"} { return $slacks }
  set members [[$pin net] connected_pin_iterator]
  while {[$members has_next]} {
    set member [$members next]
    if {[$member is_hierarchical] || ![$member is_load]} continue
    if {[string match $partition/* [get_full_name $member]] != $input} continue
    foreach side {max min} {
      set slack [get_property $member slack_$side]
      if {[timed $slack]} { dict lappend slacks $side $slack }
    }
  }
  $members finish
  return $slacks
}

# One row for each timed pin, - where no path passes. The model has its supplies as plain
# inputs, which the flat netlist lacks, so they are left out.
set rows {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set port [get_name [$pin port]]
    set bus [regsub {\[\d+\]$} $port ""]
    set group ""
    foreach {name buses} $groups($mode) {
      if {$bus in $buses} { set group $name }
    }
    if {$group eq ""} {
      if {$view eq "model" && $bus in {VDD VSS}} continue
      if {$bus ni $untimed($mode)} { error "partition port $port is in no group of mode $mode" }
      continue
    }
    set row [list pin [get_full_name $pin] $group]
    if {$view eq "model"} {
      set slacks {max {} min {}}
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {[timed $slack]} { dict set slacks $side [list $slack] }
      }
    } else {
      set slacks [port_slacks $pin $partition]
    }
    foreach side {max min} {
      set values [dict get $slacks $side]
      lappend row [expr {[llength $values] ? [format %.6f [tcl::mathfunc::min {*}$values]] : "-"}]
    }
    lappend rows [join $row]
  }
}
if {![llength $rows]} { error "no partition pin is timed in mode $mode" }

# The table is written whole at the end, so that a session that stops leaves none.
set references [array get ::clock_arrival::chosen]
if {[llength $references] != 2} { error "expected one port reference, found [expr {[llength $references] / 2}]" }
lassign $references key reference
set channel [open $table_path.part w]
puts $channel "view $view $mode $corner"
puts $channel "reference [lindex [split $key ,] 0] [get_full_name $reference]"
puts $channel "groups [dict keys $groups($mode)]"
puts $channel [join $rows \n]
puts $channel "pins [llength $rows]"
close $channel
file rename -force $table_path.part $table_path
set untimed_rows 0
foreach row $rows {
  if {"-" in [lrange $row 3 4]} { incr untimed_rows }
}
puts [format "note %s table %s: %d pins, %d with an untimed side, %.0f s" $view $table_path [llength $rows] \
  $untimed_rows [sta::elapsed_run_time]]
