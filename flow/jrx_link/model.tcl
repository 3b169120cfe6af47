# Partition timing model of one corner, for the top

source $link_root/constraints/partition_pins.tcl

# Copy of a SPEF at the corner's capacitance scale (flow/common/parasitics.tcl)
proc link_scaled_spef {spef corner path} {
  source $::link_root/flow/common/parasitics.tcl
  set file [open $spef]
  set text [read $file]
  close $file
  set scale [dict get $wire_rc_corner_scale $corner]
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line unit name]} { error "$spef has no *C_UNIT line" }
  regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [expr {$unit * $scale}] $name" text
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Setup and hold values of every input, from the derated paths. write_timing_model leaves the
# derate out of its checks (0.13 to 0.22 ns of a PHY input's setup at slow, run jrx_link-model-1),
# so each value is measured again with an input delay of 0 and no uncertainty: setup is the
# period less the setup slack, hold the negated hold slack, each for a rising and a falling input.
proc link_check_values {inputs} {
  set period [get_property [get_clocks link_clk] period]
  set values [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {kind side} {setup max hold min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        dict set values $name $kind $edge [expr {$kind eq "setup" ? $period - $slack : -$slack}]
      }
    }
  }
  return $values
}

# Model of the loaded database at one corner, written to path. Each input check is a table over
# the input slew, from the smallest edge to the bound, since a scalar taken at either end was up
# to 0.5 ns off at the other (run jrx_link-model-1). The input checks take the clock edge that is
# worse for each, and the clock-to-output arcs, which serve setup and hold alike, the smallest
# clock edge. Outputs carry no load of their own, so the tables hold only the top's. The bound is
# not written into the pins as max_transition yet: the top's flow, which would then repair to
# it, put 311 buffers and 136 hold buffers on the tree of jrx-clean-5 and its global route
# overflowed 242 edges (record jrx-bound-1).
proc link_write_model {corner path} {
  global partition_pin_slew partition_pin_slew_min partition_clock_slew
  set bound [dict get $partition_pin_slew $corner]
  set smallest [dict get $partition_pin_slew_min $corner]
  set points [lmap fraction {0 0.2 0.45 0.7 1} { format %.3f [expr {$smallest + $fraction * ($bound - $smallest)}] }]
  set inputs [get_ports -filter "direction == input" *]
  set data_inputs [lsearch -all -inline -not -exact $inputs [get_ports link_clk]]
  set_load 0 [all_outputs]

  # checks with the derate at each slew
  foreach port $data_inputs { set_input_delay 0 -clock link_clk $port }
  set_clock_uncertainty -setup 0 [get_clocks link_clk]
  set_clock_uncertainty -hold 0 [get_clocks link_clk]
  set_input_transition -max [dict get $partition_clock_slew $corner] [get_ports link_clk]
  set_input_transition -min $smallest [get_ports link_clk]
  set derated [dict create]
  foreach slew $points {
    set_input_transition $slew $data_inputs
    dict set derated $slew [link_check_values $data_inputs]
  }

  # the model, and its own checks without the derate
  unset_timing_derate
  set_input_transition -max $bound $data_inputs
  set_input_transition -min $smallest $data_inputs
  set_input_transition $smallest [get_ports link_clk]
  set plain [link_check_values $data_inputs]
  write_timing_model -library_name jrx_link_$corner -cell_name jrx_link $path.raw

  # The model's own values must equal the measured ones without the derate before they are replaced.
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
  foreach line $lines {
    if {!$template && [regexp {^\s*cell\s*\(} $line]} {
      lappend out "  lu_table_template(jrx_link_check) \{" "    variable_1 : constrained_pin_transition;" \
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
      lappend out "$indent${edge}_constraint(jrx_link_check) \{"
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
      set edge ""
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} { set kind "" }
    lappend out $line
  }
  if {!$replaced || !$pins || !$template} { error "model $path: $replaced check values, $pins pins and no table template found" }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  file delete $path.raw
  puts "model $path: $replaced checks of $pins pins as tables over [join $points {, }] ns of input slew"
}
