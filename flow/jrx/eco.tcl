# Top-level ECO on a routed database: sizing and a few buffers on sign-off's extraction, then the changed nets routed again

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]]
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-TopMetal1

# Sign-off's own extraction of the routed database, one file for each corner. New and changed
# nets are estimated from their placement: without a source every buffering move failed (RSZ-0075).
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
est::set_parasitics_src placement

# partition margins of the tree stage
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == jrx_link" *] -filter "name == link_clk"]
set_clock_uncertainty -setup 0.295 $partition_pins
set_clock_uncertainty -hold 0.125 $partition_pins

proc write_figures {path} {
  set figures [open $path w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
      puts $figures [format "%s %s %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  puts $figures [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $figures
}
write_figures $reports/eco_before_figures.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Signal nets with a piece on a given layer, from their routed wires
proc nets_on_layer {layer_name} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [$via getTopLayer]
      } else {
        continue
      }
      if {[$layer getName] eq $layer_name} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Markers in a report of the detailed router
proc route_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Detailed route in runs of five iterations (0 to 4). Nets that still hold markers lose their
# wires and are routed again, twice at most. At one crowded spot in the east region the router's
# later passes ("stubborn tiles") took ten to twenty minutes each for nine markers.
# A cell whose pin the router finds no access point for stops it (DRT-1231). In clean checkout 4
# that was antenna_buffer_2_05461/X, a sg13g2_buf_16 that the ECO had inserted; the router stopped
# on it in every session. Moved three sites along its row, it routed with 0 markers (record
# clean-4). Such a cell moves alone, three sites one way, then the other, then six, and the route
# runs again.
proc route_access {options report iterations} {
  set offsets {-3 3 -6}
  for {set move 0} {1} {incr move} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options -output_drc $report -droute_end_iter $iterations} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {$move >= [llength $offsets] || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text match name]} {
      error $message
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "$message: no cell $name" }
    remove_fillers
    set locked {}
    foreach other [$::block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] ne "PLACED"} continue
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
    if {$move == 0} { set ::access_origin [$inst getLocation] }
    lassign $::access_origin x y
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    $inst setLocation [expr {$x + [lindex $offsets $move] * $site}] $y
    detailed_placement
    foreach other $locked { $other setPlacementStatus PLACED }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    filler_placement $::fill_cells
    global_connect
    puts "ECO: no access point on a pin of $name, moved to [$inst getLocation] and routed again"
  }
}

proc route_clean {options report} {
  for {set attempt 0} {1} {incr attempt} {
    # The router repeats itself on a net routed again from the same guides, so the last attempt
    # runs the later passes too. They cleared a Metal5 spacing marker beside a strap that three
    # attempts of five passes had left (run jrx-route-8, trial H).
    route_access $options $report [expr {$attempt < 2 ? 4 : 20}]
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^violation type:} $text] || $attempt == 2} return
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      dict set nets $name $net
    }
    puts "detailed route: [dict size $nets] nets with markers routed again"
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Every cell and every net's pins as routed, to find afterwards what the repair resized, added or
# removed.
proc net_pins {net} {
  return [lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repeaters far from their connections
# The global route stage's repair puts some repeaters on global routes that cross a partition, and
# the legalizer leaves them at the nearest free row, often at the die's edge. In run clean-11
# rebuffer5922 sat at the south edge below u_link1, between its driver and its load in the north
# strip, so both its nets went round the partition: setup -0.753 ns at sign-off, with 128 buffers
# and inverters over 100 um outside the box of their connections. One whose path has less than
# 0.2 ns of setup slack at slow, and which lies over 200 um outside that box, moves to the middle of
# its connections, or beside its driver where that middle falls on a partition. The farthest moves
# first, and a repeater next to one that moved stays, since its box has changed. The repair below
# still times their nets on the extraction of the old routes, and the next round reads the new ones.
proc far_repeater {inst} {
  set xs {}
  set ys {}
  set driver ""
  set neighbours {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] ne "SIGNAL"} { return {} }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] getName] eq $::diode} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend neighbours [$cell getName]
      if {[$pin isInputSignal] && [$other isOutputSignal]} { set driver [list $x $y] }
    }
    foreach term [$net getBTerms] {
      foreach bpin [$term getBPins] {
        lappend xs [[$bpin getBBox] xMin]
        lappend ys [[$bpin getBBox] yMin]
      }
    }
  }
  if {[llength $xs] < 2} { return {} }
  lassign [$inst getLocation] x y
  set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  return [list [expr {hypot($dx, $dy)}] $cx $cy $driver $neighbours]
}
set partition_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set far_limit [expr {200 * [$block getDbUnitsPerMicron]}]
set far_candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set far [far_repeater $inst]
  if {![llength $far] || [lindex $far 0] < $far_limit} continue
  set output_pin [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
  set pin_name [$inst getName]/[[[lindex $output_pin 0] getMTerm] getName]
  if {[catch {find_timing_paths -path_delay max -corner slow -through [get_pins $pin_name]} path]} {
    puts "ECO: repeater [$inst getName] over 200 um outside its connections not timed: $path"
    continue
  }
  set slack [expr {[llength $path] ? [get_property $path slack] : 1.0}]
  if {$slack >= 0.2} continue
  lappend far_candidates [list $inst {*}$far $slack]
}
set far_moved [dict create]
foreach candidate [lsort -real -decreasing -index 1 $far_candidates] {
  lassign $candidate inst distance cx cy driver neighbours slack
  if {[llength [lmap name $neighbours { if {[dict exists $far_moved $name]} { set name } else continue }]]} {
    puts "ECO: repeater [$inst getName] stays, next to a repeater that moved"
    continue
  }
  foreach box $partition_boxes {
    if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax] && $driver ne ""} {
      lassign $driver cx cy
    }
  }
  puts "ECO: repeater [$inst getName] from [$inst getLocation] to $cx $cy, [format %.0f [expr {$distance / [$block getDbUnitsPerMicron]}]] um outside its connections, setup slack [format %.3f $slack] ns"
  $inst setLocation $cx $cy
  dict set far_moved [$inst getName] $inst
}
puts "ECO: [dict size $far_moved] repeaters moved to their connections"

# Repair, sizing first. Setup takes only sizing and pin swaps, so that it adds no net. The
# electrical repair runs only where a slew or capacitance limit is broken: OpenROAD counts the
# antenna diodes as fanout, which sign-off does not, and its buffers for them alone were the
# only new nets of one round. It sizes where that suffices, and leaves a net under case analysis
# alone, so test_mode is freed while it runs. Its margins leave room for the detours of the new
# routes: a net that only just met the capacitance limit here was over it once routed again.
# The repair runs inside the incremental route, which otherwise gave its new nets no guides, and
# the detailed router left them unrouted.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
remove_fillers
# The incremental route gives signal nets the clock range's top layer too. In clean-6 it took
# net3795 up to TopMetal1 across a partition, the guide moved to Metal4 ran through the partition's
# obstruction, and the detailed router left 6 markers on that net over the partition's VSS strap.
# Both ranges are held to Metal5 for every incremental route and diode repair of the ECO, and the
# detailed router alone gets the clock's range.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
est::set_parasitics_src placement

# Tap trim on the routed tree. The tree stage balances the partition clock pins on its placement
# estimate (35 ps at slow in run jrx-route-11), but the routes added 24 to 131 ps per branch, most
# on the branch with the longest pad chain (u_link1), and routed tap skew came out at 126 ps at
# slow. With every partition's own register window alike, that spread adds to the all-register
# skew (0.664 ns against 0.6). The trim times the partition clock pins on sign-off's extraction.
# It can take off the pad that drives a tap buffer, size that pad, or put a buffer in front of
# the tap buffer, while the spread at fast stays within 0.12 ns. Each move is tried on a fresh
# read of the extraction and undone.
# A pad drives the large input of a tap buffer, so one pad or a buffer put before a tap is worth
# about 0.1 ns, and sizing the pad that drives the tap buffer gives the finer steps (about 40 ps
# from sg13g2_buf_2 to sg13g2_buf_8 at slow). The trim runs inside the incremental route, since
# a net that it made before the route started got no guide (pad_u_link2_8_net, jrx-route-12).
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
      dict lappend times $corner [$path arrival]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {1e9 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}
set trim_partitions [lsort [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "jrx_link"} { $inst getName } else continue }]]
proc tap_spread {} {
  set arrivals [dict create]
  foreach name $::trim_partitions {
    dict set arrivals $name [pin_arrival $name/link_clk]
  }
  set spread [dict create]
  foreach corner {slow fast} {
    set times [lmap name $::trim_partitions { dict get $arrivals $name $corner }]
    dict set spread $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return [list $arrivals $spread]
}
# The pad that drives the tap buffer goes; the net into it then drives the tap buffer. Returns
# what restore_pad needs to put it back as it was.
proc remove_pad {name} {
  set buffer [$::block findInst tap_$name]
  set input [$buffer findITerm A]
  set driver ""
  foreach pin [[$input getNet] getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "" || ![regexp {^(pad|trim)_} [$driver getName]]} { return "" }
  set feed [[$driver findITerm A] getNet]
  set out [$input getNet]
  set loads [lmap pin [$out getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  foreach pin $loads {
    $pin disconnect
    $pin connect $feed
  }
  set record [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation] \
    [$driver getOrient] [$out getName] $loads [$driver getGroup]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $out
  return $record
}
proc restore_pad {record} {
  lassign $record name master location orient net_name loads group
  set feed [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $inst }
  [$inst findITerm A] connect $feed
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
}
# The pad that drives the tap buffer, if any
proc tap_pad {name} {
  set input [[$::block findInst tap_$name] findITerm A]
  foreach pin [[$input getNet] getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(pad|trim)_} [[$pin getInst] getName]]} { return [$pin getInst] }
  }
  return ""
}
# A move and its undo
proc do_move {move} {
  lassign $move kind name cell
  switch $kind {
    remove {
      set record [remove_pad $name]
      return [list "[lindex $record 0] taken off the tap of $name" [list restore_pad $record]]
    }
    size {
      set pad [tap_pad $name]
      set from [[$pad getMaster] getName]
      $pad swapMaster [[ord::get_db] findMaster $cell]
      return [list "[$pad getName] sized from $from to $cell" [list [$pad getName] swapMaster [[ord::get_db] findMaster $from]]]
    }
    add {
      set pad [add_pad $name $cell]
      return [list "$cell $pad put before the tap of $name" [list remove_pad $name]]
    }
  }
}
proc undo_move {undo} {
  if {[lindex $undo 1] eq "swapMaster"} {
    [$::block findInst [lindex $undo 0]] swapMaster [lindex $undo 2]
  } else {
    {*}$undo
  }
}
# Sign-off's extraction again after each change, so that a change undone times as before it and
# the kept nets keep their routes' parasitics. The nets that a change rewires get parasitics of
# their own in a copy of the extraction (trim_spef below): read as they stand, their old networks
# named pins that had left them (STA-1651) and left out the new ones.
proc tap_spread_again {} {
  foreach corner {slow fast} {
    set path $::reports/trim_$corner.spef
    set file [open $path w]
    puts -nonewline $file [trim_spef $corner]
    close $file
    read_spef -corner $corner $path
  }
  return [tap_spread]
}

# extraction text and name map of each corner
set spef_texts [dict create]
set spef_names [dict create]
foreach {corner file_name} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  set file [open $parasitics/$file_name]
  dict set spef_texts $corner [read $file]
  close $file
  set map_start [string first "\n*NAME_MAP\n" [dict get $spef_texts $corner]]
  set map_end [string first "\n*PORTS" [dict get $spef_texts $corner]]
  if {$map_end < 0} { set map_end [string first "\n*D_NET" [dict get $spef_texts $corner]] }
  if {$map_start < 0 || $map_end < $map_start} { error "no name map in $parasitics/$file_name" }
  set names [dict create]
  foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} \
      [string range [dict get $spef_texts $corner] $map_start $map_end]] {
    dict set names [string map {\\ {}} $name] $index
  }
  dict set spef_names $corner $names
}
proc spef_name {corner name} {
  set names [dict get $::spef_names $corner]
  return [expr {[dict exists $names $name] ? [dict get $names $name] : ""}]
}
proc spef_section {corner index} {
  set text [dict get $::spef_texts $corner]
  set start [string first "\n*D_NET $index " $text]
  if {$start < 0} { error "no section for net $index in the $corner extraction" }
  set end [string first "\n*END\n" $text $start]
  return [string range $text [expr {$start + 1}] [expr {$end + 5}]]
}
# header, pins, capacitances and resistances of one section
proc spef_parts {section} {
  set parts [dict create header {} conn {} cap {} res {}]
  set part header
  foreach line [split [string trim $section] \n] {
    switch -regexp -- $line {
      {^\*CONN} { set part conn }
      {^\*CAP} { set part cap }
      {^\*RES} { set part res }
      {^\*END} { set part end }
      default { if {$part ne "end" && [string trim $line] ne ""} { dict lappend parts $part $line } }
    }
  }
  return $parts
}
proc spef_join {header total conn cap res} {
  set lines [list "*D_NET $header $total" *CONN {*}$conn *CAP]
  set count 0
  foreach line $cap { lappend lines [regsub {^\d+ } $line "[incr count] "] }
  lappend lines *RES
  set count 0
  foreach line $res { lappend lines [regsub {^\d+ } $line "[incr count] "] }
  lappend lines *END
  return "[join $lines \n]\n"
}

# The nets of each tap as routed: the tap buffer's input net, its pad and the pad's input net.
set trim_nets [dict create]
foreach name $trim_partitions {
  set tap_input [[[$block findInst tap_$name] findITerm A] getNet]
  set pad [tap_pad $name]
  set feed [expr {$pad eq "" ? "" : [[[$pad findITerm A] getNet] getName]}]
  dict set trim_nets $name [list [$tap_input getName] [expr {$pad eq "" ? "" : [$pad getName]}] $feed]
}

# The extraction of one corner, with the tap nets as the trim has left them. A pad taken off joins
# its input and output networks at its place. A buffer put before the tap takes over the tap's pin
# on the old network, and its own net to the tap, a few micrometres, gets 1 ohm to each pin. So
# does a dummy load, at the tap's pin.
proc trim_spef {corner} {
  set text [dict get $::spef_texts $corner]
  set replacements {}
  set nodes {}
  foreach name $::trim_partitions {
    lassign [dict get $::trim_nets $name] out_name pad_name feed_name
    set tap_index [spef_name $corner tap_$name]
    set out_index [spef_name $corner $out_name]
    if {$tap_index eq "" || $out_index eq ""} { error "tap_$name or $out_name is not in the $corner extraction" }
    set tap_input [[[$::block findInst tap_$name] findITerm A] getNet]
    set driver ""
    set loads {}
    foreach pin [$tap_input getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      if {[$pin isInputSignal] && [regexp {^trim_load_} [[$pin getInst] getName]]} {
        lappend loads [list [[$pin getInst] getName] [[[$pin getInst] getMaster] getName]]
      }
    }
    set added ""
    if {$driver ne "" && [regexp {^trim_} [$driver getName]] && [spef_name $corner [$driver getName]] eq ""} {
      set added $driver
    }
    set removed [expr {$pad_name ne "" && [$::block findInst $pad_name] eq "NULL"}]
    if {!$removed && $added eq "" && ![llength $loads]} continue

    # the routed network that now ends at the tap or at the new buffer
    set out_section [spef_section $corner $out_index]
    set out_parts [spef_parts $out_section]
    if {$removed} {
      set pad_index [spef_name $corner $pad_name]
      set feed_index [spef_name $corner $feed_name]
      if {$pad_index eq "" || $feed_index eq ""} { error "$pad_name or $feed_name is not in the $corner extraction" }
      set feed_section [spef_section $corner $feed_index]
      set feed_parts [spef_parts $feed_section]
      set join "$feed_index:99999"
      set moved [list "$out_index:" "$feed_index:10000" "$pad_index:X" $join "$pad_index:A" $join]
      set conn {}
      foreach line [concat [dict get $feed_parts conn] [dict get $out_parts conn]] {
        if {[string first "*I $pad_index:A " $line] != 0 && [string first "*I $pad_index:X " $line] != 0} {
          lappend conn $line
        }
      }
      set cap [lmap line [concat [dict get $feed_parts cap] [dict get $out_parts cap]] { string map $moved $line }]
      set res [lmap line [concat [dict get $feed_parts res] [dict get $out_parts res]] { string map $moved $line }]
      set total [expr {[lindex [split [lindex [dict get $feed_parts header] 0]] 2] + [lindex [split [lindex [dict get $out_parts header] 0]] 2]}]
      set index $feed_index
      lappend replacements $out_section "" $feed_section
      lappend nodes "$out_index:" "$feed_index:10000"
    } else {
      set conn [dict get $out_parts conn]
      set cap [dict get $out_parts cap]
      set res [dict get $out_parts res]
      set total [lindex [split [lindex [dict get $out_parts header] 0]] 2]
      set index $out_index
      lappend replacements $out_section
    }
    set new_net ""
    if {$added ne ""} {
      set pin "[$added getName]:A"
      set conn [lmap line $conn { string map [list "*I $tap_index:A " "*I $pin "] $line }]
      set cap [lmap line $cap { string map [list "$tap_index:A " "$pin "] $line }]
      set res [lmap line $res { string map [list "$tap_index:A " "$pin "] $line }]
      set net [[[$added findITerm X] getNet] getName]
      set new_conn [list "*I [$added getName]:X O *D [[$added getMaster] getName]" "*I $tap_index:A I *D sg13g2_buf_16"]
      set new_res [list "0 [$added getName]:X $net:1 1" "0 $net:1 $tap_index:A 1"]
      foreach load $loads {
        lappend new_conn "*I [lindex $load 0]:A I *D [lindex $load 1]"
        lappend new_res "0 $net:1 [lindex $load 0]:A 1"
      }
      set new_net [spef_join $net 0.0001 $new_conn [list "0 $net:1 0.0001"] $new_res]
    } else {
      foreach load $loads {
        lappend conn "*I [lindex $load 0]:A I *D [lindex $load 1]"
        lappend res "0 $tap_index:A [lindex $load 0]:A 1"
      }
    }
    lappend replacements "[spef_join $index $total $conn $cap $res]$new_net"
  }
  return [string map [concat $replacements $nodes] $text]
}
set trim_count 0
proc add_pad {name {cell sg13g2_buf_2}} {
  set buffer [$::block findInst tap_$name]
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set master [[ord::get_db] findMaster $cell]
  while {[$::block findInst [set pad_name trim_${name}_[incr ::trim_count]]] ne "NULL"} {}
  set inst [odb::dbInst_create $::block $master $pad_name]
  lassign [$buffer getLocation] x y
  $inst setLocation [expr {$x - [$master getWidth]}] $y
  $inst setPlacementStatus PLACED
  if {[$buffer getGroup] ne "NULL"} { [$buffer getGroup] addInst $inst }
  $input disconnect
  [$inst findITerm A] connect $feed
  set net [odb::dbNet_create $::block ${pad_name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $input connect $net
  return $pad_name
}
lassign [tap_spread] arrivals spread
puts [format "ECO trim: taps %s; spread %.3f ns slow, %.3f ns fast" \
  [join [lmap name $trim_partitions { format "%s %.3f/%.3f" $name [dict get $arrivals $name slow] [dict get $arrivals $name fast] }] ", "] \
  [dict get $spread slow] [dict get $spread fast]]
# The trim aims at the all-register skew, not at the tap spread alone. Each partition's own
# registers spread over about 0.58 ns at slow in the top's context, alike in all four, and the
# top's own registers lie within that window (run jrx-clean-3b, make check-clock-tree: u_link1
# 3.758 to 4.336 ns, top 3.762 to 4.102 ns). The taps then have about 20 ps of the 0.6 ns limit,
# and a partition's window that moves later than the top's earliest register widens the skew as
# much as the tap spread does. The first trim balanced the taps alone, one move per tap, and the
# taps came out 29 ps apart at 0.609 ns of skew (jrx-clean-3b). So each round reads the register
# windows of its input database over both levels flat on sign-off's extraction
# (clock_window.tcl, ECO_CLOCK_WINDOW), takes each partition's window as an offset from its
# clock pin's arrival here, and predicts the skew of every combination at slow from the pin
# arrivals. A trim move upstream of the tap buffer leaves the partition's window as an offset
# from its pin. A tap takes a plan of two moves: its pad kept, taken off or sized, then a buffer
# put before the tap buffer or not, in sizes from sg13g2_buf_1 to sg13g2_buf_16, which gives steps
# of a few picoseconds (the pad taken off and a sg13g2_buf_4 in its place, say). With one move per
# tap and no sg13g2_buf_16, a tap without a pad (u_link0) had +0.094 ns as its smallest step. The branches part above the pads, so a plan shifts its own
# tap alone, and one fresh read of the extraction times one plan on every tap together. The
# combination with the smallest predicted skew at slow is made, while the taps stay within
# 0.12 ns of each other at both corners.
set window_path $::env(ECO_CLOCK_WINDOW)
set windows [dict create]
set window_file [open $window_path]
foreach line [split [read $window_file] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^window (slow|fast) (\S+) (\S+) (\S+) (\d+)$} $line -> corner level first last count]} {
    error "$window_path: unparsed line '$line'"
  }
  dict set windows $corner $level [list $first $last]
}
close $window_file
set window_offsets [dict create]
foreach corner {slow fast} {
  foreach level [concat top $trim_partitions] {
    if {![dict exists $windows $corner $level]} { error "$window_path: no $corner window of $level" }
  }
  foreach name $trim_partitions {
    lassign [dict get $windows $corner $name] first last
    set pin [dict get $arrivals $name $corner]
    dict set window_offsets $corner $name [list [expr {$first - $pin}] [expr {$last - $pin}]]
  }
}
# predicted all-register skew and tap spread at a corner, from the pin arrivals of each partition
proc predicted_skew {corner times} {
  lassign [dict get $::windows $corner top] low high
  foreach name $::trim_partitions time $times {
    lassign [dict get $::window_offsets $corner $name] first last
    set low [expr {min($low, $time + $first)}]
    set high [expr {max($high, $time + $last)}]
  }
  return [expr {$high - $low}]
}
proc predicted {arrivals} {
  set figures {}
  foreach corner {slow fast} {
    set times [lmap name $::trim_partitions { dict get $arrivals $name $corner }]
    dict set figures $corner skew [predicted_skew $corner $times]
    dict set figures $corner spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }
  return $figures
}
set figures [predicted $arrivals]
puts [format "ECO trim: register windows of the input database, all-register skew %.3f ns slow, %.3f ns fast" \
  [dict get $figures slow skew] [dict get $figures fast skew]]
proc tap_plans {name} {
  set pad_moves [list {}]
  set pad [tap_pad $name]
  if {$pad ne ""} {
    lappend pad_moves [list remove $name]
    foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {$cell ne [[$pad getMaster] getName]} { lappend pad_moves [list size $name $cell] }
    }
  }
  set plans {}
  foreach pad_move $pad_moves {
    foreach cell {{} sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
      set plan [expr {$pad_move eq "" ? {} : [list $pad_move]}]
      if {$cell ne ""} { lappend plan [list add $name $cell] }
      if {[llength $plan]} { lappend plans $plan }
    }
  }
  return $plans
}
proc do_plan {plan} {
  set whats {}
  set undos {}
  foreach move $plan {
    lassign [do_move $move] what undo
    lappend whats $what
    set undos [linsert $undos 0 $undo]
  }
  return [list [join $whats ", "] $undos]
}
set shifts [dict create]
set plans [dict create]
foreach name $trim_partitions {
  dict set plans $name [tap_plans $name]
  dict set shifts $name [list [list {} 0.0 0.0]]
}
set rounds [tcl::mathfunc::max {*}[lmap name $trim_partitions { llength [dict get $plans $name] }]]
for {set round 0} {$round < $rounds} {incr round} {
  set tried [dict create]
  foreach name $trim_partitions {
    set plan [lindex [dict get $plans $name] $round]
    if {$plan eq ""} continue
    dict set tried $name [list $plan {*}[do_plan $plan]]
  }
  lassign [tap_spread_again] new_arrivals new_spread
  foreach name [lreverse [dict keys $tried]] {
    foreach undo [lindex [dict get $tried $name] 2] { undo_move $undo }
  }
  dict for {name entry} $tried {
    lassign $entry plan what
    set slow [expr {[dict get $new_arrivals $name slow] - [dict get $arrivals $name slow]}]
    set fast [expr {[dict get $new_arrivals $name fast] - [dict get $arrivals $name fast]}]
    puts [format "ECO trim: %s: %+.3f ns slow, %+.3f ns fast" $what $slow $fast]
    dict lappend shifts $name [list $plan $slow $fast]
  }
}
proc best_combination {names chosen} {
  if {![llength $names]} {
    set times {slow {} fast {}}
    set changes 0
    foreach entry $chosen {
      lassign $entry name plan slow fast
      dict lappend times slow [expr {[dict get $::arrivals $name slow] + $slow}]
      dict lappend times fast [expr {[dict get $::arrivals $name fast] + $fast}]
      incr changes [llength $plan]
    }
    foreach corner {slow fast} {
      set spread($corner) [expr {[tcl::mathfunc::max {*}[dict get $times $corner]] - [tcl::mathfunc::min {*}[dict get $times $corner]]}]
      if {$spread($corner) > 0.12} { return "" }
    }
    set skew [predicted_skew slow [dict get $times slow]]
    return [list [expr {$skew + 0.002 * $changes}] $skew [predicted_skew fast [dict get $times fast]] $chosen $spread(slow) $spread(fast)]
  }
  set best ""
  set name [lindex $names 0]
  foreach option [dict get $::shifts $name] {
    lassign $option plan slow fast
    set result [best_combination [lrange $names 1 end] [concat $chosen [list [list $name $plan $slow $fast]]]]
    if {$result ne "" && ($best eq "" || [lindex $result 0] < [lindex $best 0])} { set best $result }
  }
  return $best
}
set best [best_combination $trim_partitions {}]
if {$best ne "" && [lindex $best 1] < [dict get $figures slow skew] - 0.003} {
  puts [format "ECO trim: expected all-register skew %.3f ns slow, %.3f ns fast; tap spread %.3f ns slow, %.3f ns fast" \
    [lindex $best 1] [lindex $best 2] [lindex $best 4] [lindex $best 5]]
  set undos {}
  foreach entry [lindex $best 3] {
    set plan [lindex $entry 1]
    if {$plan eq ""} continue
    lassign [do_plan $plan] what plan_undos
    set undos [concat $plan_undos $undos]
    puts "ECO trim: kept $what"
  }
  set before_figures $figures
  lassign [tap_spread_again] arrivals spread
  set figures [predicted $arrivals]
  puts [format "ECO trim: all-register skew %.3f ns slow, %.3f ns fast, from the pin arrivals" \
    [dict get $figures slow skew] [dict get $figures fast skew]]
  if {[dict get $figures slow skew] > [dict get $before_figures slow skew] || [dict get $spread fast] > 0.12} {
    puts "ECO trim: the combination came out worse, undone"
    foreach undo $undos { undo_move $undo }
    lassign [tap_spread_again] arrivals spread
    set figures [predicted $arrivals]
  }
}
# Finer steps: a dummy load on a tap buffer's input net. The plans above leave gaps of up to
# 60 ps at a tap (u_link1 in the second round of jrx-clean-3c had nothing between -0.004 and
# +0.057 ns), so the all-register skew was predicted at 0.599 ns and came out at 0.604 ns. The
# input of one more cell on the net into the tap buffer (2.7 to 21 fF, sg13g2_inv_1 to
# sg13g2_inv_8 and sg13g2_buf_4 to sg13g2_buf_16) slows the edge that the pad or trim buffer gives
# the tap by a few picoseconds, as the dummy loads of the tree stage (clkload*, inverters) do.
# Its output is left open. Each size is timed on every tap together, and the loads that bring
# the predicted skew down are kept; a weak driver moves most (+9 ps for 2.5 fF behind a
# sg13g2_buf_1 in a trial on jrx-clean-3c's first round).
set trim_load_count 0
proc add_load {name cell} {
  set buffer [$::block findInst tap_$name]
  set net [[$buffer findITerm A] getNet]
  set master [[ord::get_db] findMaster $cell]
  while {[$::block findInst [set load_name trim_load_${name}_[incr ::trim_load_count]]] ne "NULL"} {}
  set inst [odb::dbInst_create $::block $master $load_name]
  lassign [$buffer getLocation] x y
  $inst setLocation [expr {$x + [[$buffer getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  if {[$buffer getGroup] ne "NULL"} { [$buffer getGroup] addInst $inst }
  [$inst findITerm A] connect $net
  return $load_name
}
proc remove_load {load_name} {
  odb::dbInst_destroy [$::block findInst $load_name]
}
set load_shifts [dict create]
foreach name $trim_partitions { dict set load_shifts $name [list [list {} 0.0 0.0]] }
foreach cell {sg13g2_inv_1 sg13g2_buf_4 sg13g2_inv_2 sg13g2_buf_8 sg13g2_inv_4 sg13g2_buf_16 sg13g2_inv_8} {
  set loads [dict create]
  foreach name $trim_partitions { dict set loads $name [add_load $name $cell] }
  lassign [tap_spread_again] new_arrivals new_spread
  dict for {name load_name} $loads {
    remove_load $load_name
    set slow [expr {[dict get $new_arrivals $name slow] - [dict get $arrivals $name slow]}]
    set fast [expr {[dict get $new_arrivals $name fast] - [dict get $arrivals $name fast]}]
    puts [format "ECO trim: %s load on the tap of %s: %+.3f ns slow, %+.3f ns fast" $cell $name $slow $fast]
    dict lappend load_shifts $name [list $cell $slow $fast]
  }
}
proc best_loads {names chosen} {
  if {![llength $names]} {
    set times {slow {} fast {}}
    set count 0
    foreach entry $chosen {
      lassign $entry name cell slow fast
      dict lappend times slow [expr {[dict get $::arrivals $name slow] + $slow}]
      dict lappend times fast [expr {[dict get $::arrivals $name fast] + $fast}]
      if {$cell ne ""} { incr count }
    }
    foreach corner {slow fast} {
      set spread [expr {[tcl::mathfunc::max {*}[dict get $times $corner]] - [tcl::mathfunc::min {*}[dict get $times $corner]]}]
      if {$spread > 0.12} { return "" }
    }
    set skew [predicted_skew slow [dict get $times slow]]
    return [list [expr {$skew + 0.001 * $count}] $skew [predicted_skew fast [dict get $times fast]] $chosen]
  }
  set best ""
  set name [lindex $names 0]
  foreach option [dict get $::load_shifts $name] {
    lassign $option cell slow fast
    set result [best_loads [lrange $names 1 end] [concat $chosen [list [list $name $cell $slow $fast]]]]
    if {$result ne "" && ($best eq "" || [lindex $result 0] < [lindex $best 0])} { set best $result }
  }
  return $best
}
set best [best_loads $trim_partitions {}]
if {$best ne "" && [lindex $best 1] < [dict get $figures slow skew] - 0.002} {
  puts [format "ECO trim: expected all-register skew with loads %.3f ns slow, %.3f ns fast" [lindex $best 1] [lindex $best 2]]
  set kept_loads {}
  foreach entry [lindex $best 3] {
    lassign $entry name cell
    if {$cell eq ""} continue
    lappend kept_loads [add_load $name $cell]
    puts "ECO trim: kept $cell [lindex $kept_loads end] as a load on the tap of $name"
  }
  set before_figures $figures
  lassign [tap_spread_again] arrivals spread
  set figures [predicted $arrivals]
  puts [format "ECO trim: all-register skew %.3f ns slow, %.3f ns fast, from the pin arrivals" \
    [dict get $figures slow skew] [dict get $figures fast skew]]
  if {[dict get $figures slow skew] > [dict get $before_figures slow skew] || [dict get $spread fast] > 0.12} {
    puts "ECO trim: the loads came out worse, taken off"
    foreach load_name $kept_loads { remove_load $load_name }
    lassign [tap_spread_again] arrivals spread
    set figures [predicted $arrivals]
  }
}
puts [format "ECO trim: taps %s; spread %.3f ns slow, %.3f ns fast" \
  [join [lmap name $trim_partitions { format "%s %.3f/%.3f" $name [dict get $arrivals $name slow] [dict get $arrivals $name fast] }] ", "] \
  [dict get $spread slow] [dict get $spread fast]]
# Cluster trim: the top's own leaf clusters against the register windows. The trim above moves
# the partitions' taps alone, against the top's registers as one window. In run clean-9 the routed
# arrivals at the top's registers moved from the tree stage's placement estimate by -0.19 to
# +0.43 ns a cluster at slow: the long pad chains of the small clusters (north, corner, west) came
# out faster, the leaf trees of south_u_link1 (622 registers) and east (1,487) slower. The top's own
# registers then spread over 0.665 ns at slow apart from the band, more than the limit of 0.6 ns
# over all registers, and no partition move could help (make check-clock-tree's figure, read from
# the ECO's windows: 1.105 ns with the band). So each cluster tap here loses the pad that drives
# its tap buffer when its registers are the latest, and gains a sg13g2_buf_2 before its tap buffer
# when they are the earliest, one pad at a time, while the predicted all-register skew at slow
# falls and that at fast stays within the larger of its value before and 0.5 ns. A pad's shift is
# predicted from its own delay on the extraction (a pad taken off leaves the next one to drive the
# tap buffer, which runs some tens of picoseconds slower than predicted); each cluster moves by
# 0.35 ns at most in a round, and the next round reads the result again.
proc cluster_registers_of {tap} {
  set found {}
  set nets [list [[$tap findITerm X] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        lappend found [$inst getName]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
# Late clock arrival at every register, by its cell's name in the database, as the register
# windows take it (clock_window.tcl: arrival_max_rise, with the constraints' derates). The taps'
# pin_arrival above is the middle of early and late, which lies about 0.2 ns earlier at slow.
proc pin_object_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
    dict lappend times $corner [$path arrival]
  }
  $paths finish
  return [dict map {corner values} $times { expr {1e9 * [tcl::mathfunc::max {*}$values]} }]
}
set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set register_arrivals [$inst getName] [pin_object_arrival $pin]
}
set cluster_windows [dict create]
set cluster_pads [dict create]
foreach tap [$block getInsts] {
  if {![regexp {^tap_(\S+)$} [$tap getName] -> name] || $name in $trim_partitions} continue
  set registers [cluster_registers_of $tap]
  if {![llength $registers]} continue
  foreach corner {slow fast} { set lo_($corner) Inf; set hi_($corner) -Inf }
  foreach inst_name $registers {
    if {![dict exists $register_arrivals $inst_name]} { error "cluster trim: $inst_name is not a timed register" }
    set times [dict get $register_arrivals $inst_name]
    foreach corner {slow fast} {
      if {![dict exists $times $corner]} { error "cluster trim: no $corner clock arrival at $inst_name" }
      set lo_($corner) [expr {min($lo_($corner), [dict get $times $corner])}]
      set hi_($corner) [expr {max($hi_($corner), [dict get $times $corner])}]
    }
  }
  dict set cluster_windows $name [list $lo_(slow) $hi_(slow) $lo_(fast) $hi_(fast) [llength $registers]]
  # the pads upstream of the tap buffer, nearest first, each with its delay at both corners
  set chain {}
  set pad [tap_pad $name]
  while {$pad ne ""} {
    set out [pin_object_arrival [get_pins [$pad getName]/X]]
    set in [pin_object_arrival [get_pins [$pad getName]/A]]
    lappend chain [list [expr {[dict get $out slow] - [dict get $in slow]}] [expr {[dict get $out fast] - [dict get $in fast]}]]
    set next ""
    foreach pin [[[$pad findITerm A] getNet] getITerms] {
      if {[$pin isOutputSignal] && [regexp {^(pad|trim)_} [[$pin getInst] getName]]} { set next [$pin getInst] }
    }
    set pad $next
  }
  dict set cluster_pads $name $chain
  puts [format "ECO cluster trim: %s, %d registers at %.3f-%.3f ns slow, %.3f-%.3f ns fast, %d pads before its tap" \
    $name [llength $registers] $lo_(slow) $hi_(slow) $lo_(fast) $hi_(fast) [llength $chain]]
}
# The clusters' windows together are the top's window of the register windows' file, read flat;
# a difference means that the two sessions time the clock differently, and the cluster trim is
# then left out, with a line in the log.
set cluster_agree 1
foreach corner {slow fast} index {0 2} {
  set low [tcl::mathfunc::min {*}[lmap {name window} $cluster_windows { lindex $window $index }]]
  set high [tcl::mathfunc::max {*}[lmap {name window} $cluster_windows { lindex $window [expr {$index + 1}] }]]
  lassign [dict get $windows $corner top] flat_low flat_high
  puts [format "ECO cluster trim: top registers at %.3f-%.3f ns %s here, %.3f-%.3f ns flat" $low $high $corner $flat_low $flat_high]
  if {abs($low - $flat_low) > 0.02 || abs($high - $flat_high) > 0.02} { set cluster_agree 0 }
}
if {!$cluster_agree} {
  puts "ECO cluster trim: LEFT OUT, the top's registers time apart from the register windows' file"
  set cluster_windows [dict create]
}
# the all-register window at a corner with each cluster shifted
proc cluster_span {corner shifts} {
  set low Inf
  set high -Inf
  foreach name $::trim_partitions {
    lassign [dict get $::window_offsets $corner $name] first last
    set pin [dict get $::arrivals $name $corner]
    set low [expr {min($low, $pin + $first)}]
    set high [expr {max($high, $pin + $last)}]
  }
  set index [expr {$corner eq "slow" ? 0 : 2}]
  dict for {name window} $::cluster_windows {
    set shift [dict get $shifts $name $corner]
    set low [expr {min($low, [lindex $window $index] + $shift)}]
    set high [expr {max($high, [lindex $window [expr {$index + 1}]] + $shift)}]
  }
  return [list $low $high]
}
set cluster_shifts [dict create]
set cluster_moves [dict create]
dict for {name window} $cluster_windows {
  dict set cluster_shifts $name {slow 0.0 fast 0.0}
  dict set cluster_moves $name 0
}
lassign [cluster_span slow $cluster_shifts] low high
set span_slow [expr {$high - $low}]
lassign [cluster_span fast $cluster_shifts] low high
set span_fast [expr {$high - $low}]
set fast_bound [expr {max($span_fast, 0.5)}]
puts [format "ECO cluster trim: all-register skew %.3f ns slow, %.3f ns fast before" $span_slow $span_fast]
for {set step 0} {$step < 40} {incr step} {
  lassign [cluster_span slow $cluster_shifts] low high
  set best ""
  dict for {name window} $cluster_windows {
    set moves [dict get $cluster_moves $name]
    set shift_slow [dict get $cluster_shifts $name slow]
    set candidates {}
    # a late cluster loses the next pad of its chain
    if {abs([lindex $window 1] + $shift_slow - $high) < 1e-6 && $moves <= 0 && -$moves < [llength [dict get $cluster_pads $name]]} {
      lassign [lindex [dict get $cluster_pads $name] [expr {-$moves}]] delay_slow delay_fast
      lappend candidates [list -1 [expr {-$delay_slow}] [expr {-$delay_fast}]]
    }
    # an early cluster gains a pad like its own, or of 0.11 ns at slow and 0.045 ns at fast
    if {abs([lindex $window 0] + $shift_slow - $low) < 1e-6 && $moves >= 0} {
      set chain [dict get $cluster_pads $name]
      if {[llength $chain]} { lassign [lindex $chain 0] delay_slow delay_fast } else { lassign {0.11 0.045} delay_slow delay_fast }
      lappend candidates [list 1 $delay_slow $delay_fast]
    }
    foreach candidate $candidates {
      lassign $candidate move add_slow add_fast
      set new_slow [expr {$shift_slow + $add_slow}]
      set new_fast [expr {[dict get $cluster_shifts $name fast] + $add_fast}]
      if {abs($new_slow) > 0.35} continue
      set trial [dict replace $cluster_shifts $name [list slow $new_slow fast $new_fast]]
      lassign [cluster_span slow $trial] l h
      set trial_slow [expr {$h - $l}]
      lassign [cluster_span fast $trial] l h
      set trial_fast [expr {$h - $l}]
      if {$trial_slow > $span_slow - 0.005 || $trial_fast > $fast_bound} continue
      if {$best eq "" || $trial_slow < [lindex $best 1]} {
        set best [list $name $trial_slow $trial_fast $move $new_slow $new_fast]
      }
    }
  }
  if {$best eq ""} break
  lassign $best name span_slow span_fast move new_slow new_fast
  dict set cluster_shifts $name [list slow $new_slow fast $new_fast]
  dict set cluster_moves $name [expr {[dict get $cluster_moves $name] + $move}]
}
dict for {name moves} $cluster_moves {
  if {$moves == 0} continue
  for {set i 0} {$i < abs($moves)} {incr i} {
    if {$moves < 0} {
      set record [remove_pad $name]
      if {$record eq ""} { error "cluster trim: no pad to take off the tap of $name" }
      puts "ECO cluster trim: [lindex $record 0] taken off the tap of $name"
    } else {
      puts "ECO cluster trim: sg13g2_buf_2 [add_pad $name sg13g2_buf_2] put before the tap of $name"
    }
  }
  puts [format "ECO cluster trim: %s shifted by %+.3f ns slow, %+.3f ns fast (predicted)" $name \
    [dict get $cluster_shifts $name slow] [dict get $cluster_shifts $name fast]]
}
puts [format "ECO cluster trim: expected all-register skew %.3f ns slow, %.3f ns fast" $span_slow $span_fast]

# The extraction was read again above, after the estimate was chosen.
est::set_parasitics_src placement

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $electrical slew and capacitance violations"
# Nets over a slew or capacitance limit on the extraction get a sg13g2_buf_8 at their driver.
# repair_design estimates every net from its placement, so it passes a net that only its route made
# long: in clean checkout 3 a strip register drove 787 fF after a detour, through every round.
report_check_types -max_slew -max_capacitance -violators > $reports/eco_long_nets.rpt
set file [open $reports/eco_long_nets.rpt]
set long_nets {}
set long_names [dict create]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set sta_net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$sta_net eq ""} continue
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || $net in $long_nets || [$net isSpecial] || [$net isDoNotTouch]} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  lappend long_nets $net
  dict set long_names $net [get_full_name $sta_net]
}
close $file
set drive_count 0
foreach net $long_nets {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts "ECO: [$net getName] is over a limit, with no driver that a buffer can follow"
    continue
  }
  lassign [$driver getLocation] x y
  set um [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [dict get $long_names $net] \
    -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
    -buffer_name eco_drive_$drive_count -net_name eco_drive_net_$drive_count
  puts "ECO: sg13g2_buf_8 eco_drive_$drive_count put after [$driver getName] on [$net getName]"
  incr drive_count
}

# A net over the Liberty's fanout limit of 8 only by its diodes is held from the repair, which
# would otherwise buffer it too: in jrx-route-11 one capacitance violation started the repair, it
# buffered 11 such nets with 17 buffers, setup on its estimate fell from +0.042 to -0.275 ns, and
# some of the new nets were routed on TopMetal1 straight over a partition (25 markers).
if {$electrical} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[[[$pin getInst] getMaster] getName] eq $diode} { incr diodes } else { incr loads }
    }
    if {$diodes && $loads <= 8 && $loads + $diodes > 8 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: [llength $held] nets over the fanout limit by their diodes alone held from the repair"
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  foreach net $held { $net setDoNotTouch 0 }
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap" -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1

# Cells the repair did not change are locked, so that legalisation moves only the new and resized
# ones.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets on the changed cells, and nets whose pins changed, lose their wires and are routed again.
# A removed buffer leaves its loads on the net that drove it, and those pins have no wires yet.
set touched [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [nets_on_layer TopMetal1] {
  dict set touched [$net getName] $net
}
# A net without a wire is routed too: a pad that the tap trim took off and put back comes with a
# new net of the old name and pins.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
}
# nets with markers that the routing stage left
set leftover $::env(STAGE_REPORTS)/route_marker_nets.txt
if {[file rootname [file tail $::env(STAGE_INPUT)]] eq "7_2_route" && [file exists $leftover]} {
  set file [open $leftover]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
  close $file
}
puts "ECO: [dict size $touched] nets to route again"

# Only the changed nets are routed again, each marked for the incremental route by connecting its
# pins again. A fresh route of every net instead counted the kept wires as usage on top of their
# new guides, and the rerouted nets came out up to 920 fF long (-6.36 ns at sign-off after the
# first round).
dict for {name net} $touched {
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Any signal guide on TopMetal1 moves to Metal4, the upright layer below, as at the routing stage.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set lowered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [$guide getViaLayer]
    if {$layer ne "TopMetal1" && ($via eq "NULL" || [$via getName] ne "TopMetal1")} continue
    set box [$guide getBox]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $metal4 [expr {$layer eq "TopMetal1" ? $metal4 : $metal5}] $box $congested
    incr lowered
  }
}
puts "ECO: TopMetal1 guides of signal nets moved to Metal4: $lowered"

# The detailed router takes one layer range for every net, so it gets the clock's range.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
filler_placement $fill_cells
global_connect
set route_options [list -drc_report_iter_step 1 -verbose 1]
route_clean $route_options $reports/eco_drc.rpt

# Markers that the route above left. The cells with a pin of a marker's nets within a micrometre
# of it move, under a placement blockage over the spot while the placer legalizes with every other
# cell locked, and their nets and the marker's signal nets are routed again. In the first ECO on the
# jrx_link-route-7 views five Metal3 shorts among three nets in the east region stood through four
# reroutes of those nets from the same places, and again after their two cells had moved. The second
# round therefore moves every cell within three micrometres of a marker (reach), and routes all of
# their nets again.
proc nudge_marker_cells {report reach every} {
  set block $::block
  set file [open $report]
  set text [read $file]
  close $file
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set movers [dict create]
  set reroute [dict create]
  set spots {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
    lappend spots $box
    foreach {m name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "SIGNAL"} { dict set reroute [$net getName] $net }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set ib [$inst getBBox]
        if {[$ib xMax] < [lindex $box 0] - $margin || [$ib xMin] > [lindex $box 2] + $margin ||
            [$ib yMax] < [lindex $box 1] - $margin || [$ib yMin] > [lindex $box 3] + $margin} continue
        dict set movers [$inst getName] [list $inst [$inst getLocation]]
      }
    }
    if {!$every} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      if {[[$inst getMaster] getName] in $::fill_cells} continue
      set ib [$inst getBBox]
      if {[$ib xMax] < [lindex $box 0] - $margin || [$ib xMin] > [lindex $box 2] + $margin ||
          [$ib yMax] < [lindex $box 1] - $margin || [$ib yMin] > [lindex $box 3] + $margin} continue
      dict set movers [$inst getName] [list $inst [$inst getLocation]]
    }
  }
  if {[llength $spots] != [route_markers $report]} {
    error "read [llength $spots] of [route_markers $report] markers in $report"
  }
  puts "ECO: [llength $spots] markers, cells to move: [dict keys $movers]"
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movers [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set blockages {}
  foreach box $spots {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  dict for {name entry} $movers {
    lassign $entry inst from
    puts "ECO: $name moved from $from to [$inst getLocation]"
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set reroute [$net getName] $net
    }
  }
  dict for {name net} $reroute {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [dict size $reroute] nets at the markers routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/eco_congestion_nudge.rpt
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  filler_placement $::fill_cells
  global_connect
}
for {set nudge 1} {$nudge <= 2 && [route_markers $reports/eco_drc.rpt]} {incr nudge} {
  nudge_marker_cells $reports/eco_drc.rpt [expr {$nudge == 1 ? 1.0 : 3.0}] [expr {$nudge == 2}]
  route_clean $route_options $reports/eco_drc.rpt
}

# A gate that still breaks the antenna rule after a diode round goes behind a strong buffer beside
# it that drives it alone (sg13g2_buf_16 before a buffer, sg13g2_buf_8 before any other gate), so
# that the long wire ends on the larger gate of the new buffer. In
# jrx-route-11 two nets kept their Metal2 ratio (236 and 610 against 200) through three diode
# rounds: the router ran 830 and 680 um of Metal2 up to the gate, a diode that joins the net above
# Metal2 does not count there, and the kit's cumulative ratio without one is 200. Moving the long
# Metal2 guides of those nets to Metal4 left the routes as they were.
set antenna_buffer_nets {}
proc buffer_antenna_gates {report names round} {
  set block $::block
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  foreach chunk [lrange [split [string map [list "\nNet: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set name [lindex [split $chunk \n] 0]
    if {$name ni $names} continue
    # Only the pins whose own section is violated: every pin of the net once got a buffer, and in
    # the first round of clean-10 that put one before u_link2/scan_en (ratio 93 against none)
    # at the partition's origin, 850 um from the pin, and the router stopped with DRT-0206.
    foreach section [lrange [split [string map [list "\n  Pin:" "\x01"] $chunk] "\x01"] 1 end] {
      if {![regexp {^\s+(\S+)\s+\((\S+)\)} $section match pin cell]} { error "unparsed antenna report section in $report: $section" }
      if {[regexp {VIOLATED} $section]} { lappend pins $pin $cell }
    }
  }
  if {![llength $pins]} { return 0 }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  global_route -start_incremental
  set reroute {}
  set sized {}
  set count 0
  foreach {pin cell} $pins {
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    set inst_name [get_full_name [get_cells -of_objects $sta_pin]]
    set inst [[sta::sta_to_db_pin $sta_pin] getInst]
    # A buffer gets a sg13g2_buf_16 in front of it, whose gate is larger than its own, and any
    # other gate a sg13g2_buf_8. The buffer was once sized to sg13g2_buf_16 in place, but
    # legalization then moved it (16.1 um for wire3804 in three runs on clone a of clean checkout 3),
    # and the router stopped with DRT-0206 on its output net, short of a neighbour's pin (wire3803/A).
    # An inserted buffer moves alone, and every existing cell keeps its place.
    set buffer_cell [expr {[string match sg13g2_buf_* $cell] ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    lassign [$inst getLocation] x y
    set um [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins $sta_pin \
      -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] \
      -buffer_name antenna_buffer_${round}_$count -net_name antenna_buffer_net_${round}_$count
    lappend reroute [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    puts "ECO round $round: $buffer_cell antenna_buffer_${round}_$count inserted before $pin ($inst_name, $cell)"
    incr count
    lappend reroute [sta::sta_to_db_net $net]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match antenna_buffer_* [$inst getName]] || $inst in $sized} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set reroute [lsort -unique $reroute]
  foreach net $reroute {
    if {$net eq "NULL"} { error "a net of the antenna buffers was not found" }
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $net
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach net $reroute { lappend ::antenna_buffer_nets [$net getName] }
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/eco_congestion_antenna_$round.rpt
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  return [expr {[llength $pins] / 2}]
}

# Diodes for the rerouted nets that break the antenna rule, and signal nets that the router still
# took to TopMetal1 lose their wires and are routed again on their guides.
# A net that its diode did not mend in the round before also loses its wires, so that the router
# can join the diode on the gate's own layer.
set previous {}
for {set round 1} {$round <= 3} {incr round} {
  set antenna_count [check_antennas -report_file $reports/eco_antenna_$round.rpt]
  set high [nets_on_layer TopMetal1]
  puts "ECO round $round: $antenna_count antenna nets, signal nets on TopMetal1: [lmap net $high { $net getName }]"
  if {!$antenna_count && ![llength $high]} break
  set file [open $reports/eco_antenna_$round.rpt]
  set names [lmap {match name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] { set name }]
  close $file
  foreach name $names {
    if {$name ni $previous} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  remove_fillers
  if {$round > 1} {
    set kept [lmap name $names { if {$name in $previous} { set name } else continue }]
    puts "ECO round $round: gates behind buffers: [buffer_antenna_gates $reports/eco_antenna_$round.rpt $kept $round]"
  }
  set previous $names
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  if {$antenna_count && $round == 1} {
    repair_antennas $diode -iterations 1 -ratio_margin 20 -diode_only -allow_congestion
  } elseif {$antenna_count} {
    repair_antennas $diode -iterations 1 -ratio_margin 20 -allow_congestion
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  foreach net $high {
    odb::dbWire_destroy [$net getWire]
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  route_clean $route_options $reports/eco_drc.rpt
}

# Markers that the diode rounds' routes left get the same moves as those of the first route. In
# jrx-route-11 the gate that the last round sized to sg13g2_buf_16 was left with two Metal1
# minimum-area markers at its pins.
for {set nudge 1} {$nudge <= 2 && [route_markers $reports/eco_drc.rpt]} {incr nudge} {
  nudge_marker_cells $reports/eco_drc.rpt [expr {$nudge == 1 ? 1.0 : 3.0}] [expr {$nudge == 2}]
  route_clean $route_options $reports/eco_drc.rpt
}

# The marker moves route their nets again, with no diode round after them. In the first round of
# jrx-clean-3c they moved a gate in the mapper (_17646_) and its new route broke the antenna rule
# on Metal4 (net2701, 335.75 against 200), where jrx-clean-3b's same moves had routed it within.
# Such a net gets a diode as in the first round above, twice at most.
for {set fix 1} {$fix <= 2} {incr fix} {
  set antenna_count [check_antennas -report_file $reports/eco_antenna_moved_$fix.rpt]
  if {!$antenna_count} break
  puts "ECO: $antenna_count antenna nets after the marker moves, diodes round $fix"
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  repair_antennas $diode -iterations 1 -ratio_margin 20 -diode_only -allow_congestion
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  filler_placement $fill_cells
  global_connect
  check_placement
  route_clean $route_options $reports/eco_drc.rpt
}

# The stage fails on any marker, unrouted net or antenna net that is left. A signal net on
# TopMetal1 is within the rules, and is only reported.
set markers [route_markers $reports/eco_drc.rpt]
set antenna_count [check_antennas -report_file $reports/eco_antenna_after.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "ECO: $markers markers, [llength $unrouted] unrouted nets $unrouted, $antenna_count antenna nets,\
  signal nets on TopMetal1: [lmap net [nets_on_layer TopMetal1] { $net getName }]"
# Markers alone go to a check in a session of its own (eco_check.tcl), which routes once more and
# fails on any marker left. In jrx-route-11 the router of this session kept two Metal1 minimum-area
# markers at the old pin of a buffer that the ECO had sized and then moved 23 um, through every
# later pass; a fresh session read the same database with 0 markers.
if {[llength $unrouted] || $antenna_count} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
  error "ECO left $markers markers, [llength $unrouted] unrouted nets and $antenna_count antenna nets"
}
# The nets of the antenna buffers lose their wires here and are routed by the check's session. In
# jrx-route-11 the route of this session left the net into a new antenna buffer open at the
# buffer's input, which neither router reported (sign-off's routing and LVS checks did).
foreach name [lsort -unique $::antenna_buffer_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: nets of the antenna buffers left to the check's route: [lsort -unique $::antenna_buffer_nets]"
write_db [file rootname $::env(STAGE_OUTPUT)]_routed.odb

# timing on sign-off's extraction, with the repair's own estimates for the nets it changed
write_figures $reports/eco_after_figures.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
