# jrx_link: register clock window of the clock tree stage (cts.tcl)
#
# The tree builder balances the gated branches coarsely. On clone a of record clean-3 the
# registers' clock arrivals at slow spread over 0.410 ns on the placement estimate and over
# 0.569 ns on sign-off's extraction (record jrx_link-tree-1). Lane a's clock gate
# (sg13g2_slgcp_1) drove a 312 um net to the root buffer of its branch at 0.82 ns slew, so its
# registers came last; the other branches were brought to it by chains of 12 to 15 sg13g2_buf_16,
# which extraction made 0.12 ns faster, while the gate's long net came out 0.11 ns slower.
# So a gate that drives a long net gets a strong buffer beside it, and the branch behind each gate
# that clocks 100 registers or more is delayed by buffers ahead of the gate while that narrows the
# window; then the earliest registers get a buffer ahead of them while that narrows it.

# 1 when the clock path of a register's pin passes through the given gate
proc link_gate_behind {iterm gate} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {$inst eq $gate} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  error "clock path of [[$iterm getInst] getName] deeper than 64 cells"
}

# the registers' late clock arrivals (gates and SRAMs left out), as the all-register skew takes them
proc link_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $master] || [string match RM_IHPSG13* $master]} continue
    lappend pins $pin
  }
  return $pins
}

proc link_gate_arrivals {gate} {
  set behind {}; set rest {}
  foreach pin [link_register_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[link_gate_behind [sta::sta_to_db_pin $pin] $gate]} { lappend behind $time } else { lappend rest $time }
  }
  return [list $behind $rest]
}

proc link_window_after {behind rest shift} {
  set first [expr {min([tcl::mathfunc::min {*}$behind] + $shift, [tcl::mathfunc::min {*}$rest])}]
  set last [expr {max([tcl::mathfunc::max {*}$behind] + $shift, [tcl::mathfunc::max {*}$rest])}]
  return [expr {$last - $first}]
}

proc link_balance_gates {distance} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [$inst getLocation] gx gy
    set net [[$inst findITerm GCLK] getNet]
    set far 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      lassign [[$pin getInst] getLocation] x y
      set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
    }
    lassign [link_gate_arrivals $inst] behind rest
    if {[llength $behind] < 100} continue
    set at [list [link_um $gx] [link_um $gy]]
    set driven 0
    if {[link_um $far] >= $distance} {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location $at \
        -buffer_name gate_drive_$count -net_name gate_drive_net_$count
      estimate_parasitics -placement
      lassign [link_gate_arrivals $inst] behind rest
      set driven 1
    }
    puts [format "clock gate %s: %d registers, net %.0f um%s; window %.3f ns (branch %.3f to %.3f, rest %.3f to %.3f)" \
      [$inst getName] [llength $behind] [link_um $far] [expr {$driven ? ", strong buffer beside it" : ""}] \
      [link_window_after $behind $rest 0] [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind] \
      [tcl::mathfunc::min {*}$rest] [tcl::mathfunc::max {*}$rest]]
    # A buffer ahead of the gate adds its delay without changing the gate's load.
    set step 0.1
    for {set delay 0} {$delay < 12} {incr delay} {
      set window [link_window_after $behind $rest 0]
      if {[link_window_after $behind $rest $step] >= $window - 0.005} break
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [get_pins "[$inst getName]/CLK"]] -location $at \
        -buffer_name gate_delay_${count}_$delay -net_name gate_delay_net_${count}_$delay
      estimate_parasitics -placement
      set previous [tcl::mathfunc::min {*}$behind]
      lassign [link_gate_arrivals $inst] behind rest
      set step [expr {[tcl::mathfunc::min {*}$behind] - $previous}]
      puts [format "  buffer %d ahead of the gate: window %.3f ns, step %.3f ns" $delay [link_window_after $behind $rest 0] $step]
    }
    incr count
  }
  return $count
}

# The earliest registers get a buffer ahead of them while that narrows the window by 5 ps or more:
# ahead of their leaf buffer when every load of it is a register, else ahead of the early ones.
proc link_trim_early {rounds step} {
  for {set round 0} {$round < $rounds} {incr round} {
    set rows {}
    foreach pin [link_register_pins] {
      lappend rows [list [get_property $pin arrival_max_rise] $pin]
    }
    set rows [lsort -real -index 0 $rows]
    set first [lindex $rows 0 0]
    set last [lindex $rows end 0]
    set net [get_nets -of_objects [lindex $rows 0 1]]
    set driver_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set all_registers 1
    set early {}
    foreach load $loads {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {![string match sg13g2_*df* $master]} { set all_registers 0; continue }
      if {[get_property $load arrival_max_rise] < $first + 0.05} { lappend early $load }
    }
    set moved [lmap pin [expr {$all_registers ? $loads : $early}] { get_full_name $pin }]
    set low Inf; set high -Inf
    foreach row $rows {
      lassign $row time pin
      if {[get_full_name $pin] in $moved} { set time [expr {$time + $step}] }
      set low [expr {min($low, $time)}]; set high [expr {max($high, $time)}]
    }
    if {$high - $low > $last - $first - 0.005} {
      puts [format "early registers: window %.3f ns; the next buffer would give %.3f ns" [expr {$last - $first}] [expr {$high - $low}]]
      return $round
    }
    if {$all_registers} {
      set input [get_pins -of_objects $driver_cell -filter "direction == input"]
      set at [lmap v [[sta::sta_to_db_inst $driver_cell] getLocation] { link_um $v }]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $input \
        -location $at -buffer_name trim_early_$round -net_name trim_early_net_$round
    } else {
      set at [lmap v [[sta::sta_to_db_inst [get_cells -of_objects [lindex $early 0]]] getLocation] { link_um $v }]
      # -net only where several pins move, since insert_buffer warns on it for one
      set on_net [expr {[llength $early] > 1 ? [list -net [get_full_name $net]] : {}}]
      insert_buffer -buffer_cell sg13g2_buf_2 {*}$on_net -load_pins $early \
        -location $at -buffer_name trim_early_$round -net_name trim_early_net_$round
    }
    estimate_parasitics -placement
    puts [format "early registers, buffer %d: %d registers behind %s, window %.3f ns before it" $round \
      [llength $moved] [get_full_name $driver_cell] [expr {$last - $first}]]
  }
  return $rounds
}
