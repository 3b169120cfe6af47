# Setup and hold over both levels flat, one mode and corner per session (FLAT_*)

source [file join [file dirname [info script]] flat_timing_load.tcl]
if {!$flat_parasitics} { error "flat timing needs both levels' parasitics (FLAT_TOP_SPEF, FLAT_LINK_SPEF)" }

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc ns {value} {
  if {![timed $value]} { error "no timed path, slack $value" }
  return [format %.3f $value]
}

# Whole design, with the worst path's end points. A path found is freed by the next search, so
# its end points are read first.
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { error "no $check path" }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set worst [worst_slack -$side]
  verdict [expr {$worst >= 0}] $check/$flat_mode/$flat_corner \
    "WNS [ns $worst] ns, TNS [ns [total_negative_slack -$side]] ns, from $from to $to"
}

# Partition ports by interface, each mode's timed groups and the ports that it leaves untimed.
# In func the test ports are held by case analysis and the chains are false paths at the top's
# ports. In shift the PHY inputs and the reset are false paths at the top's ports.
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
if {![info exists groups($flat_mode)]} { error "no partition port groups for mode $flat_mode" }

# The worst slack through a partition pin is the worst at the leaf loads on its far side: inside
# the partition for an input, outside it for an output. Those loads are reached through no other pin.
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

foreach partition $flat_partitions {
  foreach pin [get_pins $partition/*] {
    set port [get_name [$pin port]]
    set bus [regsub {\[\d+\]$} $port ""]
    set group ""
    foreach {name buses} $groups($flat_mode) {
      if {$bus in $buses} { set group $name }
    }
    if {$group eq ""} {
      if {$bus ni $untimed($flat_mode)} { error "partition port $port is in no group of mode $flat_mode" }
      continue
    }
    set slacks [port_slacks $pin $partition]
    foreach side {max min} {
      set values [dict get $slacks $side]
      set port_worst($partition,$port,$side) [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    }
    lappend group_ports($partition,$group) $port
  }
}

# Worst setup and hold over a set of pins (PARTITION,PORT), where each is, and the untimed pins
proc worst_of {ports} {
  global port_worst
  set result [dict create max "" min "" max_pin "" min_pin "" untimed {}]
  foreach port $ports {
    set name [join [split $port ,] /]
    foreach side {max min} {
      set slack $port_worst($port,$side)
      if {$slack eq ""} {
        if {$name ni [dict get $result untimed]} { dict lappend result untimed $name }
      } elseif {[dict get $result $side] eq "" || $slack < [dict get $result $side]} {
        dict set result $side $slack
        dict set result ${side}_pin $name
      }
    }
  }
  return $result
}

proc port_verdict {item ports} {
  set result [worst_of $ports]
  set untimed [dict get $result untimed]
  if {[llength $untimed] || ![llength $ports]} {
    verdict 0 $item "[llength $untimed] of [llength $ports] pins with no timed path: [lrange $untimed 0 4]"
    return
  }
  set hold [dict get $result min]
  set setup [dict get $result max]
  verdict [expr {$hold >= 0 && $setup >= 0}] $item [format "hold %s ns at %s, setup %s ns at %s, %d pins" \
    [ns $hold] [dict get $result min_pin] [ns $setup] [dict get $result max_pin] [llength $ports]]
}

foreach partition $flat_partitions {
  foreach {group buses} $groups($flat_mode) {
    set ports {}
    foreach port $group_ports($partition,$group) { lappend ports $partition,$port }
    port_verdict port/$partition/$group/$flat_mode/$flat_corner $ports
  }
}

# Configuration ring hops, from the top through u_link0 to u_link3 and back. A hop takes the
# ring outputs of the partition it leaves and the ring inputs of the one it enters.
set stops [concat top $flat_partitions top]
for {set index 1} {$index < [llength $stops]} {incr index} {
  set from [lindex $stops [expr {$index - 1}]]
  set to [lindex $stops $index]
  set ports {}
  if {$from ne "top"} {
    foreach port $group_ports($from,ring_out) { lappend ports $from,$port }
  }
  if {$to ne "top"} {
    foreach port $group_ports($to,ring_in) { lappend ports $to,$port }
  }
  port_verdict ring/$from-$to/$flat_mode/$flat_corner $ports
}

# worst paths for the record
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

puts [format "flat_timing %s %s: %d failed, %.0f s" $flat_mode $flat_corner $flat_failures [sta::elapsed_run_time]]
exit [expr {$flat_failures ? 1 : 0}]
