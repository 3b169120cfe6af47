# Setup and hold over both levels flat, one mode and corner per session (FLAT_*)

source [file join [file dirname [info script]] flat_timing_load.tcl]
if {!$flat_parasitics} { error "flat timing needs both levels' parasitics (FLAT_TOP_SPEF, FLAT_LINK_SPEF)" }

proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { error "no timed path, slack $value" }
  return [format %.3f $value]
}

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
verdict [expr {$setup_wns >= 0}] setup/$flat_mode/$flat_corner "WNS [ns $setup_wns] ns, TNS [ns $setup_tns] ns"
verdict [expr {$hold_wns >= 0}] hold/$flat_mode/$flat_corner "WNS [ns $hold_wns] ns, TNS [ns $hold_tns] ns"

# Partition ports by interface. The ring groups are the hops: u_link0's ring input is the hop from
# the top, u_link3's ring output the hop back to it.
set groups(func) {
  phy {phy_a[*] phy_b[*]} release {rel_strobe rel_enable} ring_in {ring_in_*} ring_out {ring_out_*}
  lane {lane_a_* lane_b_* lane_valid[*]} status {stat_*} reset {rst_n}
}
set groups(shift) {scan_in {scan_in[*]} scan_out {scan_out[*]}}
if {![info exists groups($flat_mode)]} { error "no partition port groups for mode $flat_mode" }

# Worst slack of the paths through a set of pins, or "" where none is timed.
proc worst_through {pins side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

foreach partition $flat_partitions {
  foreach {group patterns} $groups($flat_mode) {
    set pins {}
    foreach pattern $patterns { lappend pins {*}[get_pins -quiet $partition/$pattern] }
    if {![llength $pins]} { error "$partition has no pins $patterns" }
    set hold [worst_through $pins min]
    set setup [worst_through $pins max]
    set item port/$partition/$group/$flat_mode/$flat_corner
    if {$hold eq "" || $setup eq ""} {
      verdict 0 $item "no timed path through [llength $pins] pins"
      continue
    }
    verdict [expr {$hold >= 0 && $setup >= 0}] $item "hold [ns $hold] ns, setup [ns $setup] ns, [llength $pins] pins"
  }
}

# worst paths for the record
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

puts "flat_timing $flat_mode $flat_corner: $flat_failures failed"
exit [expr {$flat_failures ? 1 : 0}]
