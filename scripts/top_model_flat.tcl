# Top port slacks by the top's hand-off Liberty model or flat (sta), and their bars (tclsh)

# Comparison of a model and a flat table, in tclsh
if {[info commands link_design] eq ""} {
  set optimism_bar 0.020
  set pessimism_bar -0.150

  proc fail {message} {
    puts "FAIL top_model_flat: $message"
    exit 1
  }

  proc read_table {path view} {
    if {![file isfile $path] || ![file readable $path]} { fail "no table $path" }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set table [dict create view "" reference {} groups "" ports {} count ""]
    set number {-?\d+\.\d+|-}
    foreach line $lines {
      if {[dict get $table count] ne ""} {
        fail "$path: line after the port count: '$line'"
      } elseif {[regexp {^view (\S+) (\S+) (\S+)$} $line -> name mode corner]} {
        if {$name ne $view} { fail "$path is a $name table, expected $view" }
        dict set table view [list $mode $corner]
      } elseif {[regexp {^reference (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$} $line -> clock pin early late]} {
        dict lappend table reference "$clock $pin early $early late $late"
      } elseif {[regexp {^groups( \S+)+$} $line]} {
        dict set table groups [lrange $line 1 end]
      } elseif {[regexp "^port (\\S+) (\\S+) ($number) ($number)\$" $line -> port group setup hold]} {
        if {[dict exists $table ports $port]} { fail "$path: port $port twice" }
        dict set table ports $port [list $group $setup $hold]
      } elseif {[regexp {^ports (\d+)$} $line -> count]} {
        dict set table count $count
      } else {
        fail "$path: unparsed line '$line'"
      }
    }
    foreach key {view reference groups} {
      if {[dict get $table $key] eq ""} { fail "$path has no $key line" }
    }
    if {[dict get $table count] eq ""} { fail "$path ends without its port count, the session stopped early" }
    if {[dict get $table count] != [dict size [dict get $table ports]]} {
      fail "$path lists [dict size [dict get $table ports]] ports, its count says [dict get $table count]"
    }
    if {![dict size [dict get $table ports]]} { fail "$path lists no port" }
    return $table
  }

  if {$argc != 2} { fail "usage: tclsh top_model_flat.tcl MODEL_TABLE FLAT_TABLE" }
  lassign $argv model_path flat_path
  set model [read_table $model_path model]
  set flat [read_table $flat_path flat]
  if {[dict get $model view] ne [dict get $flat view]} {
    fail "the tables are of [dict get $model view] and [dict get $flat view]"
  }
  set session [join [dict get $model view] /]

  # Same ports, same groups
  set model_ports [dict get $model ports]
  set flat_ports [dict get $flat ports]
  set only {}
  foreach {port row} $model_ports { if {![dict exists $flat_ports $port]} { lappend only "$port (model)" } }
  foreach {port row} $flat_ports { if {![dict exists $model_ports $port]} { lappend only "$port (flat)" } }
  if {[llength $only]} { fail "$session: [llength $only] ports in one table only: [lrange $only 0 9]" }
  if {[dict get $model groups] ne [dict get $flat groups]} {
    fail "$session: the tables' groups differ, [dict get $model groups] and [dict get $flat groups]"
  }
  set groups [dict create]
  foreach group [dict get $model groups] { dict set groups $group {} }
  foreach port [lsort -dictionary [dict keys $model_ports]] {
    set group [lindex [dict get $model_ports $port] 0]
    if {[lindex [dict get $flat_ports $port] 0] ne $group} { fail "$session: $port is in group $group by the model, [lindex [dict get $flat_ports $port] 0] flat" }
    if {![dict exists $groups $group]} { fail "$session: $port is in group $group, which the tables do not list" }
    dict lappend groups $group $port
  }

  # Worst optimism (largest model - flat) and pessimism (smallest) for each group and side, either
  # of which may have either sign
  puts "top_model_flat $session: [dict size $model_ports] ports, model - flat in ns, bars +$optimism_bar and $pessimism_bar"
  foreach reference [dict get $flat reference] { puts "reference $session: $reference (flat)" }
  puts [format "%-14s %5s  %-28s %-28s %-28s %-28s" group ports "setup optimism" "setup pessimism" "hold optimism" "hold pessimism"]
  set unconstrained {}
  set unconstrained_sides 0
  set one_view {}
  set outside 0
  set group_failures {}
  dict for {group ports} $groups {
    set line [format "%-14s %5d" $group [llength $ports]]
    set outliers {}
    set worst_text {}
    foreach side {setup hold} column {1 2} {
      set high {}
      set low {}
      foreach port $ports {
        set by_model [lindex [dict get $model_ports $port] $column]
        set by_flat [lindex [dict get $flat_ports $port] $column]
        if {$by_model eq "-" && $by_flat eq "-"} {
          dict lappend unconstrained "$group $side" $port
          incr unconstrained_sides
          continue
        }
        if {$by_model eq "-" || $by_flat eq "-"} {
          lappend one_view "$port $side: model $by_model, flat $by_flat"
          dict set outliers $port 1
          continue
        }
        set difference [expr {$by_model - $by_flat}]
        if {$difference > $optimism_bar || $difference < $pessimism_bar} {
          incr outside
          dict set outliers $port 1
        }
        if {![llength $high] || $difference > [lindex $high 0]} { set high [list $difference $port] }
        if {![llength $low] || $difference < [lindex $low 0]} { set low [list $difference $port] }
      }
      foreach worst [list $high $low] kind {optimism pessimism} {
        if {![llength $worst]} {
          append line [format "  %-28s" "-"]
          continue
        }
        append line [format "  %+7.3f %-20s" {*}$worst]
        lappend worst_text [format "%s %s %+.3f ns at %s" $kind $side {*}$worst]
      }
    }
    puts [string trimright $line]
    if {[dict size $outliers]} {
      set detail [expr {[llength $worst_text] ? ", [join $worst_text {, }]" : ""}]
      lappend group_failures "FAIL top_model_flat $session $group: [dict size $outliers] of [llength $ports] ports outside the bars or timed by one view$detail"
    }
  }

  dict for {key ports} $unconstrained {
    lassign $key group side
    set count [llength [dict get $groups $group]]
    set which [expr {[llength $ports] == $count ? "" : ": $ports"}]
    puts "unconstrained $session: $group $side, [llength $ports] of $count ports in both views$which"
  }
  foreach entry $one_view { puts "FAIL top_model_flat $session: $entry, timed by one view only" }
  foreach entry $group_failures { puts $entry }
  if {$outside || [llength $one_view]} {
    puts "FAIL top_model_flat $session: $outside port sides outside +$optimism_bar/$pessimism_bar ns, [llength $one_view] timed by one view only, $unconstrained_sides unconstrained in both"
    exit 1
  }
  puts "PASS top_model_flat $session: every port side within +$optimism_bar/$pessimism_bar ns, $unconstrained_sides unconstrained in both"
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
set handoff_sdc [input_file [setting FLAT_SDC]]

# Reference registers of the hand-off SDC, by name
set channel [open $handoff_sdc]
set sdc_lines [split [read $channel] \n]
close $channel
set references {}
foreach line $sdc_lines {
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line] {
    if {$pin ni $references} { lappend references $pin }
  }
}
if {![llength $references]} { error "$handoff_sdc names no reference pin" }

# Flat, as flat_timing.tcl loads it, under the hand-off SDC
if {$view eq "flat"} {
  source [file join [file dirname [info script]] flat_timing_load.tcl]
  if {!$flat_parasitics} { error "flat timing needs both levels' parasitics (FLAT_TOP_SPEF, FLAT_LINK_SPEF)" }
  set mode $flat_mode
  set corner $flat_corner
  if {![regexp {^jrx_(\S+)\.sdc$} [file tail $handoff_sdc] -> sdc_mode] || $sdc_mode ne $mode} {
    error "$handoff_sdc is not the top's SDC of mode $mode"
  }

  # Each reference register's clock arrival at its rising edge, early and late
  source /opt/signoff/sdc.tcl
  sta::worst_slack_cmd max
  set reference_rows {}
  foreach name $references {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "reference pin $name is not in the flat netlist" }
    set arrival {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        lassign $key clock path_corner edge
        if {$edge eq "rise"} { dict set arrival $clock $side [sta::time_sta_ui $time] }
      }
    }
    if {![dict size $arrival]} { error "no clock reaches the reference pin $name" }
    dict for {clock sides} $arrival {
      if {![dict exists $sides min] || ![dict exists $sides max]} { error "$clock reaches $name on one side only" }
      lappend reference_rows [format "reference %s %s %.6f %.6f" $clock $name [dict get $sides min] [dict get $sides max]]
    }
  }
} elseif {$view eq "model"} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
} else {
  error "FLAT_VIEW is $view, expected model or flat"
}

# The top's Liberty model in a context of its own, with the ports of the same names. The model has
# its supplies as plain inputs, which the flat netlist lacks, so they stay unconnected.
if {$view eq "model"} {
  set cells(slow) sg13g2_stdcell_slow_1p08V_125C
  set cells(fast) sg13g2_stdcell_fast_1p32V_m40C
  if {![info exists cells($corner)]} { error "unknown corner $corner, expected slow or fast" }
  read_liberty [input_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells($corner).lib]
  set model_liberty [input_file [setting FLAT_TOP_LIBERTY_$corner]]
  read_liberty $model_liberty
  set model_cell [get_lib_cells -quiet */jrx]
  if {[llength $model_cell] != 1} { error "$model_liberty holds no cell jrx" }

  set names {}
  set declarations {}
  set connections {}
  set ports [$model_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if {$name in {VDD VSS}} continue
    if {$direction ni {input output}} { error "model port $name is $direction" }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        if {![regexp {\[(\d+)\]$} [get_name [$members next]] -> bit]} { error "model bus $name has a member without an index" }
        lappend bits $bit
      }
      $members finish
      set bits [lsort -integer $bits]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
  }
  $ports finish
  set context $table_path.v
  set channel [open $context w]
  puts $channel "module jrx_context ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  jrx u_jrx (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $context
  link_design jrx_context

  # The hand-off SDC with its reference registers' flat clock arrivals written into the port
  # budgets, since the registers are inside the model. sta counts a budget of either direction
  # from the late arrival for setup and from the early one for hold.
  set flat_path [setting FLAT_REFERENCE_TABLE]
  set channel [open [input_file $flat_path]]
  set arrivals {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^reference (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$} $line -> clock pin early late]} {
      dict set arrivals $pin [list $clock $early $late]
    }
  }
  close $channel
  set reference_rows {}
  foreach pin $references {
    if {![dict exists $arrivals $pin]} { error "$flat_path has no clock arrival at $pin" }
    lassign [dict get $arrivals $pin] clock early late
    lappend reference_rows [format "reference %s %s %.6f %.6f" $clock $pin $early $late]
  }
  set context_sdc $table_path.sdc
  set channel [open $context_sdc w]
  set rewritten 0
  foreach line $sdc_lines {
    if {[regexp {^current_design } $line]} continue
    if {![string match *-reference_pin* $line]} {
      if {[regexp {get_(pins|cells|nets)} $line]} { error "$handoff_sdc names an object inside the block: $line" }
      puts $channel $line
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?\d+\.?\d*) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
        $line -> direction delay options pin ports]} {
      error "$handoff_sdc: unparsed line '$line'"
    }
    lassign [dict get $arrivals $pin] clock early late
    if {![string match "*get_clocks {$clock}*" $options]} { error "$handoff_sdc: $pin is the reference of another clock in '$line'" }
    if {[string match *-clock_fall* $options]} { error "$handoff_sdc: a budget from the falling edge, which the rising arrivals don't cover: '$line'" }
    set sides [regexp -all -inline {\-(?:min|max)\M} $options]
    regsub -all {\s*-(min|max|add_delay)\M} $options "" options
    if {![llength $sides]} { set sides {-max -min} }
    foreach side $sides {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set shifted [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
      puts $channel [format "set_%s_delay %.6f %s %s -add_delay %s" $direction $shifted [string trim $options] $side $ports]
    }
    incr rewritten
  }
  close $channel
  if {!$rewritten} { error "no port budget of $handoff_sdc was rewritten" }
  read_sdc $context_sdc
  set_propagated_clock [all_clocks]
  puts [format "model: mode %s, corner %s, %s, %d budgets rewritten from %s" $mode $corner $model_liberty $rewritten $handoff_sdc]
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# One row for each top port, grouped by its name without the bit index, - where no path passes.
# The clock's own port is left out. sta gives a port held by set_case_analysis a slack of 0, so
# such a port is taken as untimed.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set constants {}
foreach line $sdc_lines {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} { lappend constants $port }
}
set rows {}
set groups {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} {
    puts "note $port is the source of a clock and not compared"
    continue
  }
  set group [regsub {\[\d+\]$} $port ""]
  if {$group ni $groups} { lappend groups $group }
  set row [list port $port $group]
  foreach side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    if {[timed $slack] && $port ni $constants} {
      lappend row [format %.6f $slack]
    } else {
      lappend row -
    }
  }
  lappend rows [join $row]
}
if {![llength $rows]} { error "no top port is listed in mode $mode" }

# The table is written whole at the end, so that a session that stops leaves none.
set channel [open $table_path.part w]
puts $channel "view $view $mode $corner"
puts $channel [join $reference_rows \n]
puts $channel "groups [lsort $groups]"
puts $channel [join $rows \n]
puts $channel "ports [llength $rows]"
close $channel
file rename -force $table_path.part $table_path
set untimed_rows 0
foreach row $rows {
  if {"-" in [lrange $row 3 4]} { incr untimed_rows }
}
puts [format "note %s table %s: %d ports, %d with an untimed side, %.0f s" $view $table_path [llength $rows] \
  $untimed_rows [sta::elapsed_run_time]]
