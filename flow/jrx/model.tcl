# Top timing model of one corner, for the chip

source $root/constraints/top_ports.tcl
set link_root $root
source $root/flow/jrx_link/model.tcl

# Setup values of inputs whose bound ignores the clock latency (set_max_delay
# -ignore_clock_latency): the data arrival and the check's own margin, without the capture clock.
# write_timing_model ignores the exception and builds the latency into the check, so the latency
# comes back as well, to compare with the model's own value.
proc top_latency_free_values {inputs} {
  set values [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay max -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      set end [lindex $ends 0]
      if {![$end is_path_delay]} { error "$name ($edge) ends at a [$end check_role] check without its path delay" }
      set value [sta::time_sta_ui [expr {[$end data_arrival_time] + [$end margin]}]]
      dict set values $name setup $edge [list $value [sta::time_sta_ui [$end target_clk_delay]]]
    }
  }
  return $values
}

# Model of the loaded top at one corner, written to path. As for the partition (link_write_model),
# each input check is a table over the input slew, measured with the derate, input delay 0 and no
# uncertainty, after the model's own values were found equal to the same measure without the
# derate. Outputs carry no load of their own, so the tables hold only the chip's.
proc top_write_model {corner short path inputs latency_free} {
  global top_port_slew top_port_slew_min top_clock_slew
  set bound [dict get $top_port_slew $short]
  set smallest [dict get $top_port_slew_min $short]
  set points [lmap fraction {0 0.2 0.45 0.7 1} { format %.3f [expr {$smallest + $fraction * ($bound - $smallest)}] }]
  set free_names [lmap port $latency_free { get_full_name $port }]
  set_load 0 [all_outputs]

  # checks with the derate at each slew
  foreach port $inputs { set_input_delay 0 -clock link_clk $port }
  set_clock_uncertainty -setup 0 [get_clocks link_clk]
  set_clock_uncertainty -hold 0 [get_clocks link_clk]
  set_input_transition -max [dict get $top_clock_slew $short] [get_ports link_clk]
  set_input_transition -min $smallest [get_ports link_clk]
  set derated [dict create]
  foreach slew $points {
    set_input_transition $slew $inputs
    set values [link_check_values $inputs]
    dict for {name sides} [top_latency_free_values $latency_free] {
      dict for {edge pair} [dict get $sides setup] { dict set values $name setup $edge [lindex $pair 0] }
    }
    dict set derated $slew $values
  }

  # the model, and its own checks without the derate
  unset_timing_derate
  set_input_transition -max $bound $inputs
  set_input_transition -min $smallest $inputs
  # The clock-to-output arcs take an ideal clock edge: at the smallest edge they read 15 ps later
  # at slow and overstate the outputs' hold slack against flat timing past its bar.
  set_input_transition 0 [get_ports link_clk]
  set plain [link_check_values $inputs]
  dict for {name sides} [top_latency_free_values $latency_free] {
    dict for {edge pair} [dict get $sides setup] {
      lassign $pair value latency
      dict set plain $name setup $edge [expr {$value - $latency}]
    }
  }
  write_timing_model -library_name jrx_$corner -cell_name jrx $path.raw

  set file [open $path.raw]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set kind ""
  set edge ""
  set replaced 0
  set pins 0
  set template 0
  set found {}
  foreach line $lines {
    if {!$template && [regexp {^\s*cell\s*\(} $line]} {
      lappend out "  lu_table_template(jrx_check) \{" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"[join $points ", "]\");" "  \}"
      set template 1
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set kind ""
      lappend out $line
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line]} { incr pins }
    if {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
      lappend out $line
      continue
    }
    if {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      lappend out "$indent${edge}_constraint(jrx_check) \{"
      continue
    }
    if {$kind ne "" && $edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
      if {![dict exists $plain $pin $kind $edge]} { error "model $path: no measured $kind value for $pin ($edge)" }
      set measured [dict get $plain $pin $kind $edge]
      if {abs($measured - $value) > 0.002} {
        error [format "model %s: %s %s (%s) is %.4f ns in the model and %.4f ns measured" $path $pin $kind $edge $value $measured]
      }
      set row {}
      foreach slew $points {
        if {![dict exists $derated $slew $pin $kind $edge]} { error "model $path: no derated $kind value for $pin ($edge) at $slew ns" }
        lappend row [format %.5f [dict get $derated $slew $pin $kind $edge]]
      }
      lappend out "${indent}index_1(\"[join $points ", "]\");" "${indent}values(\"[join $row ", "]\");"
      incr replaced
      if {$pin in $free_names} { lappend found $pin }
      set edge ""
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} { set kind "" }
    lappend out $line
  }
  if {!$replaced || !$pins || !$template} { error "model $path: $replaced check values, $pins pins and no table template found" }
  foreach name $free_names {
    if {$name ni $found} { error "model $path: no check of $name, whose bound ignores the clock latency" }
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  file delete $path.raw
  puts "model $path: $replaced checks of $pins pins as tables over [join $points {, }] ns of input slew"
}
