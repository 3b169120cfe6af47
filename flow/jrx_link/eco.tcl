# jrx_link timing ECO on the routed database, against its own extracted parasitics

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set diode sg13g2_antennanp
set input [expr {[info exists ::env(LINK_ECO_INPUT)] ? $::env(LINK_ECO_INPUT) : "7_2_route"}]
set output [expr {[info exists ::env(LINK_ECO_OUTPUT)] ? $::env(LINK_ECO_OUTPUT) : "7_3_eco"}]
link_load $input
set_propagated_clock [all_clocks]
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
  -clock $link_min_routing_layer-$link_max_routing_layer
set block [ord::get_db_block]

# Every cell and every net's pins as routed, to find afterwards what the repair moved, resized,
# added or removed.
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
set nudged [dict create]
set port_moves [dict create]

# Port buffers that the placement left across the SRAM stack from everything they connect go to
# the middle of their connections and move like the cells at markers, where their detour costs
# setup. In run jrx_link-route-8 the input buffer of phy_a[24] sat in the north band, its pin and
# register at the south edge, and its detour missed setup by 0.038 ns (design review row R7). In the
# first ECO round on 591bedd all 40 of phy_a's buffers sat there with setup to spare; moved, they
# needed 40 delay cells for hold, and the router stood at 373 markers among them at the south
# edge. So a buffer moves only where its path has less than 0.1 ns of setup slack at slow on the
# extraction. Their nets are estimated from the new placement before the timing repair (below).
set stack_bottom Inf
set stack_top -Inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
  set stack_top [expr {max($stack_top, [$box yMax])}]
}
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach term [$net getBTerms] {
      foreach bpin [$term getBPins] {
        lappend xs [[$bpin getBBox] xMin]
        lappend ys [[$bpin getBBox] yMin]
      }
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] getName] eq $diode} continue
      lassign [$cell getLocation] ox oy
      lappend xs $ox
      lappend ys $oy
    }
  }
  if {![llength $ys]} continue
  set lo [tcl::mathfunc::min {*}$ys]
  set hi [tcl::mathfunc::max {*}$ys]
  if {!(($hi <= $stack_bottom && $y >= $stack_top) || ($lo >= $stack_top && $y <= $stack_bottom))} continue
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set port_moves [$inst getName] [list $inst $cx $cy]
}

# Sign-off's own extraction of the routed database, one file for each corner. New and changed
# nets are estimated from their placement: without a source every buffering move failed
# (RSZ-0075), and with the global routes as the source repair_design stopped (RSZ-0074).
set parasitics $::env(LINK_ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
est::set_parasitics_src placement
link_report ${output}_before

# A later round on an extraction that already meets setup and hold at both corners, with no slew
# or capacitance violation, leaves the database as it is. Each round routes every net again (about
# 50 minutes), and a new route can only move the figures away from the ones read here.
if {$input ne "7_2_route"} {
  set clean [expr {[worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner slow] >= 0 &&
    [worst_slack -min -corner fast] >= 0}]
  report_check_types -max_slew -max_capacitance -violators > $link_build/reports/${output}_electrical_check.rpt
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$clean && !$electrical} {
    puts "ECO: $input meets setup and hold at both corners on its extraction, with no electrical violation; written unchanged"
    link_save $output
    exit
  }
}
dict for {name move} $port_moves {
  lassign $move inst cx cy
  set output_pin [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
  set path [find_timing_paths -path_delay max -corner slow -through [get_pins $name/[[[lindex $output_pin 0] getMTerm] getName]]]
  set slack [expr {[llength $path] ? [get_property $path slack] : 1.0}]
  if {$slack >= 0.1} continue
  dict set nudged $name [list $inst [$inst getLocation]]
  puts "ECO: port buffer $name from [$inst getLocation] to $cx $cy, setup slack [format %.3f $slack] ns"
  $inst setLocation $cx $cy
}
set moved_buffers [dict keys $nudged]
puts "ECO: [llength $moved_buffers] of [dict size $port_moves] port buffers across the SRAM stack moved"

# Nets over a slew or capacitance limit on the extraction. repair_design estimates every net from
# its placement, so it passes a net that only its route made long: on a clean rebuild of release
# 1.3 the lane's partial read register u_regs_a/read_partial[6] drove 391.8 fF after the routing
# (limit 300) through both rounds, since the net crosses the SRAM stack and was held below.
# Such a net gets a sg13g2_buf_8 beside its driver and loses its hold.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $link_build/reports/${output}_electrical_before.rpt
set long_nets [dict create]
set file [open $link_build/reports/${output}_electrical_before.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set sta_net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$sta_net eq ""} continue
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  dict set long_nets [$net getName] [list $net [get_full_name $sta_net]]
}
close $file
puts "ECO: [dict size $long_nets] nets over a slew, capacitance or fanout limit on the extraction: [dict keys $long_nets]"

# Markers that the routing stage left (reports/7_2_route_markers.rpt): the cells with a pin of a
# marker's nets within a micrometre of it move, under a placement blockage over the spot while the
# placer legalizes, and the marker's nets lose their wires. In the third attempt of run
# jrx_link-route-6 two such spots stood through twenty passes of the router, beside a lane's
# capture clock net and in a read multiplexer.
set marker_nets [dict create]
set spots {}
set marker_file $link_build/reports/7_2_route_markers.rpt
if {$input eq "7_2_route"} {
  if {![file exists $marker_file]} {
    error "the routing stage's marker list $marker_file is missing"
  }
  set file [open $marker_file]
  set text [read $file]
  close $file
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.0 * $dbu)}]
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
    lappend spots $box
    foreach {m name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      # A clock net keeps its wire; its cells beside the marker still move.
      if {[$net getSigType] eq "SIGNAL"} { dict set marker_nets [$net getName] $net }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
        set ib [$inst getBBox]
        if {[$ib xMax] < [lindex $box 0] - $margin || [$ib xMin] > [lindex $box 2] + $margin ||
            [$ib yMax] < [lindex $box 1] - $margin || [$ib yMin] > [lindex $box 3] + $margin} continue
        dict set nudged [$inst getName] [list $inst [$inst getLocation]]
      }
    }
  }
  set count [regexp -all -line {^violation type:} $text]
  if {[llength $spots] != $count} {
    error "read [llength $spots] of $count markers in $marker_file"
  }
  puts "ECO: $count markers of the routing stage, [dict size $marker_nets] nets, cells to move: [dict keys $nudged]"
  if {$count && ![dict size $nudged]} {
    puts "ECO: no movable cell beside the markers; their nets are routed again as they are"
  }
}

# Nets that cross the SRAM stack keep their routes: their cells are neither resized nor moved, and
# the nets get no buffer. A new route of such a net, over or round the stack, can't be estimated
# from placement: in run jrx_link-clean-1 the repair resized the driver of one (fanout8663, buf_1
# to buf_2), its new route carried 396 fF of wire against 139 fF before, and sign-off found
# -0.627 ns where the repair had read +0.135 ns. Cells that move (marker spots, port buffers) and
# the marker nets are left out, and the flags are cleared after the repair.
set kept_nets {}
set kept_insts {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $marker_nets [$net getName]]} continue
  set below 0
  set above 0
  set moving 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[dict exists $nudged [$inst getName]]} { set moving 1 }
    if {[[$inst getMaster] isBlock]} continue
    set y [lindex [$inst getLocation] 1]
    if {$y < $stack_bottom} { set below 1 } elseif {$y > $stack_top} { set above 1 }
  }
  if {$moving || !($below && $above) || [$net isDoNotTouch] || [dict exists $long_nets [$net getName]]} continue
  lappend kept_nets $net
}
# The cells of a net over a limit stay free, so that repair_design can buffer it: a held load stops
# it with RSZ-3006.
set long_cells [dict create]
dict for {name entry} $long_nets {
  foreach pin [[lindex $entry 0] getITerms] { dict set long_cells [[$pin getInst] getName] 1 }
}
foreach net $kept_nets {
  $net setDoNotTouch 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $long_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
puts "ECO: [llength $kept_nets] nets across the SRAM stack keep their routes, [llength $kept_insts] cells held"

# repair
# The routed register read path lost about 1 ns to its detours, mostly in weak fanout buffers
# and one small gate that drives a long wire. The repair runs inside an incremental global route:
# on the database of a first round, a resize outside one stopped OpenROAD with signal 11 in the
# global router's callback (grt::GlobalRouter::addDirtyNet). Its routes are replaced below by a
# full global route of every net, since the incremental route's congestion had made the detailed
# router refuse the antenna round's guides (DRT-0352).
remove_fillers
global_route -start_incremental
# The repair estimates changed nets from their placement, as at the top.
est::set_parasitics_src placement

# drivers for the long nets
set drive_count 0
dict for {name entry} $long_nets {
  lassign $entry net sta_name
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts "ECO: $name is over a limit, with no driver that a buffer can follow"
    continue
  }
  while {[$block findInst eco_drive_$drive_count] ne "NULL"} { incr drive_count }
  lassign [$driver getLocation] x y
  # A driver held for another net across the stack is released for the insertion, or it stops
  # (RSZ-3003 on ilas_expect[64] in the third round of clean-9).
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_name -location [list [link_um $x] [link_um $y]] \
    -buffer_name eco_drive_$drive_count -net_name eco_drive_net_$drive_count
  $driver setDoNotTouch $held
  puts "ECO: sg13g2_buf_8 eco_drive_$drive_count put after [$driver getName] on $name"
  incr drive_count
}
repair_design
# The moved port buffers' nets keep the extracted parasitics of their old routes (the SPEF names
# them) until they are estimated again; in trial jrx_link-route-8e the repair saw neither the
# shorter paths nor the hold misses on four PHY inputs, and sign-off found hold at -0.076 ns. The
# estimate needs the estimator's state that the first repair_design sets up: called before it,
# OpenROAD stopped with signal 11, and estimating every net before reading the SPEF made the
# repair stop (EST-0104).
if {[llength $moved_buffers]} {
  set moved_nets [dict create]
  foreach name $moved_buffers {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set moved_nets [$net getName] $net
    }
  }
  dict for {name net} $moved_nets {
    set sta_net [get_nets -quiet $name]
    if {![llength $sta_net]} { error "no timing net for $name" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  puts "ECO: [dict size $moved_nets] nets of moved port buffers estimated from their placement"
  link_report ${output}_moved
  repair_design
}
# Sizing and pin swaps only, as at the top: a buffering move builds its tree from the global
# routes, and in the second round of jrx_link-clean-2 one net's route reached one of its three pins
# (RSZ-0074) after an incremental or a full global route alike.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap"
# Endpoints short of hold at either corner by the repair's margin. The hold repair gives up on an
# output port without a change (RSZ-0064): on the global routes of 591bedd it left scan_out[1] at
# -0.128 ns and inserted nothing, and sign-off of jrx_link-clean-6 found 10 and 12 outputs short. In
# the first ECO round on 591bedd it stopped with RSZ-3009 at port drivers and at input8465/X, a port
# buffer moved back across the SRAM stack, whose registers are held for the nets across the stack.
# Each such endpoint gets a delay cell of its own instead, where its setup slack at slow allows
# (sg13g2_dlygate4sd3_1 with 1 ns, sg13g2_dlygate4sd1_1 with 0.6 ns): in front of an output's
# driver, so that it drives one input pin, or in front of a register's pin, its cell's hold released
# for the insertion. The cells moved by the repair so far are legalized first, with the rest locked,
# which also readies the placer that insert_buffer calls.
proc legalize_changed {keep} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[dict exists $keep $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_changed $nudged
set hold_tag [string map {_ {}} [regsub {_eco$} $output {}]]
set hold_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  # a path end lives only until the next search, so its endpoint is read at once (times in ns)
  set short [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.05 -group_path_count 500 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set short [get_full_name $pin] $pin
    }
  }
  if {![dict size $short]} break
  dict for {name pin} $short {
    set setup [find_timing_paths -path_delay max -corner slow -to $pin]
    set room [expr {[llength $setup] ? [get_property $setup slack] : 1.0}]
    set cell [expr {$room >= 1.0 ? "sg13g2_dlygate4sd3_1" : ($room >= 0.6 ? "sg13g2_dlygate4sd1_1" : "")}]
    if {$cell eq ""} {
      puts "ECO: $name short of hold, with [format %.3f $room] ns of setup slack"
      continue
    }
    if {[get_property $pin is_port]} {
      set net [[$block findBTerm $name] getNet]
      set drivers [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
      if {[llength $drivers] != 1} { error "$name: no single driver" }
      set inst [[lindex $drivers 0] getInst]
      set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
      if {[llength $inputs] != 1} { error "$name: its driver [$inst getName] has [llength $inputs] inputs" }
      set load [get_pins [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]]
    } else {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set load $pin
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    # A net kept across the SRAM stack is released too, or the insertion stops (RSZ-3017 on
    # phy_word_a[34] in the second round of clean-8). Its driver and route to the new cell stay.
    set load_net [[sta::sta_to_db_pin $load] getNet]
    set net_held [$load_net isDoNotTouch]
    $load_net setDoNotTouch 0
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $load -location [list [link_um $x] [link_um $y]] \
      -buffer_name hold_${hold_tag}_$hold_count -net_name hold_${hold_tag}_${hold_count}_net
    $load_net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    incr hold_count
    puts "ECO: $cell before [get_full_name $load] for $name"
  }
}
puts "ECO: $hold_count delay cells for hold"

if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
  puts "ECO: the hold repair stopped: $message"
}

# A stop of the hold repair can leave a buffer of its own without loads, or a net without pins,
# and the global route below then stops on it.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set pins [$net getITerms]
  if {![llength $pins]} {
    puts "ECO: net [$net getName] without pins removed"
    odb::dbNet_destroy $net
    continue
  }
  set loads [lmap pin $pins { if {[$pin isInputSignal]} { set pin } else continue }]
  set drivers [lmap pin $pins { if {[$pin isOutputSignal]} { set pin } else continue }]
  if {![llength $drivers]} { puts "ECO: net [$net getName] has loads and no driver"; continue }
  if {[llength $loads]} continue
  set inst [[lindex $drivers 0] getInst]
  if {[dict exists $before [$inst getName]]} continue
  puts "ECO: [$inst getName] without loads removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
# The stage fails on a slew or capacitance violation that the repair leaves on its own figures
# (the extraction for the nets it kept, the placement for those it changed), and on a net over the
# fanout limit by more than its diodes.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $link_build/reports/${output}_electrical_after.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set fanout_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne $diode} { incr loads }
  }
  if {$loads > 8} { lappend fanout_nets [$net getName] }
}
puts "ECO: $electrical slew and capacitance violations and [llength $fanout_nets] nets over the fanout limit after the repair"
if {$electrical || [llength $fanout_nets]} {
  link_save ${output}_failed
  error "the ECO's repair left $electrical slew and capacitance violations and nets over the fanout limit: $fanout_nets"
}
global_route -end_incremental -allow_congestion
foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_insts { $inst setDoNotTouch 0 }

# Only new and resized cells move: the rest are locked while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[dict exists $nudged $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set blockages {}
foreach box $spots {
  if {![dict size $nudged]} break
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name entry} $nudged {
  lassign $entry inst from
  puts "ECO: $name moved from $from to [$inst getLocation]"
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
dict for {name net} $marker_nets {
  dict set touched $name $net
}
# Every net loses its wires, not only those, and the whole partition is routed again from fresh
# guides. The router finds its pin access points in each session anew, and with the routed wires
# in place it found none for u_marks_b/u_ram/A_BM[0] (DRT-1231), on the routing stage's own database
# with no ECO change as well, and gave the clock buffers' output pins access points other than
# those that their kept wires end on: about 290 markers on the clock nets, 238 after the rip-up
# sessions (record clean-7). From no wires, as in the routing stage, the access points and the
# routes agree again (record clean-8).
puts "ECO: [dict size $touched] nets changed, every net routed again"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# A fresh global route of every net, with the routing stage's adjustments, gives them their guides.
set_global_routing_layer_adjustment $link_min_routing_layer-$link_max_routing_layer 0.05
set stack_bottom Inf
set stack_top -Inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stack_bottom [expr {min($stack_bottom, [link_um [$box yMin]] - $link_sram_halo)}]
  set stack_top [expr {max($stack_top, [link_um [$box yMax]] + $link_sram_halo)}]
}
set core [$block getCoreArea]
set left [link_um [$core xMin]]
set right [link_um [$core xMax]]
foreach {bottom top} [list [link_um [$core yMin]] $stack_bottom $stack_top [link_um [$core yMax]]] {
  set_global_routing_region_adjustment [list $left $bottom $right $top] -layer Metal2 -adjustment 0.65
}
global_route -allow_congestion -congestion_report_file $link_build/reports/${output}_congestion.rpt

# The fresh global routes are judged against the slew and capacitance limits before the detailed
# route. A net across the SRAM stack can come out far longer than on the extraction that the
# repair read: in clean-9 the second round's routes took ilas_expect[64] from 130 to 379 fF (limit
# 300), which only the next round's extraction showed. A signal net over a limit on its new guides
# gets a sg13g2_buf_8 beside its driver here, in an incremental global route, and is routed in
# detail with the rest. The wire RC is that fitted to sign-off's extraction (make rc-fit).
# Trials in record clean-10: on the routed database of its first route, a fresh global route's
# estimate of the 293 nets across the stack read a median 0.95 of sign-off's extraction of that
# route (0.67 to 2.42 for the 270 nets over 0.1 pF), and put one register output at 0.42 pF
# (u_regs/g_expect[3].u_expect/value[15]). On its global-route stage database the step flagged no
# net at the libraries' limits, and with a limit of 0.2 pF it buffered 153 nets and legalized them.
# It has not yet run in an ECO round.
proc link_drive_routed_long_nets {report} {
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set sta_net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$sta_net eq ""} continue
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] [list $net [get_full_name $sta_net]]
  }
  close $file
  puts "ECO: [dict size $nets] signal nets over a slew or capacitance limit on their new global routes: [dict keys $nets]"
  if {![dict size $nets]} { return 0 }
  global_route -start_incremental
  # Every placed cell is locked while the new buffers are legalized. The placer is readied first,
  # since insert_buffer legalizes through it (without that it stopped with signal 8 in a trial).
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  set added {}
  set count 0
  dict for {name entry} $nets {
    lassign $entry net sta_name
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      puts "ECO: $name has no driver that a buffer can follow"
      continue
    }
    while {[$block findInst eco_route_drive_$count] ne "NULL"} { incr count }
    lassign [$driver getLocation] x y
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_name -location [list [link_um $x] [link_um $y]] \
      -buffer_name eco_route_drive_$count -net_name eco_route_drive_net_$count
    $net setDoNotTouch $net_held
    $driver setDoNotTouch $held
    puts "ECO: sg13g2_buf_8 eco_route_drive_$count put after [$driver getName] on $name"
    lappend added eco_route_drive_$count
    incr count
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental -allow_congestion
  return [llength $added]
}
link_drive_routed_long_nets $link_build/reports/${output}_electrical_guides.rpt

filler_placement $fill_cells
global_connect
source [file join [file dirname [file normalize [info script]]] route_clean.tcl]
# Markers that the first session leaves: the cells with a pin of a marker's signal nets within a
# micrometre of it (three when none is that near) move, under a placement blockage over the spot
# while the placer legalizes with every other cell locked, and their nets and the marker's signal
# nets get new guides and are routed again in this session, whose pin access the kept wires match.
# A cell on a clock net stays, and clock nets keep their wires. Returns the number of cells moved.
proc link_nudge_markers {report} {
  global fill_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set spots {}
  set nets [dict create]
  set cells [dict create]
  set items [regexp -all -inline -line {^\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $items] / 6 != [regexp -all -line {^violation type:} $text]} {
    error "read [expr {[llength $items] / 6}] of [regexp -all -line {^violation type:} $text] markers in $report"
  }
  foreach {match sources x0 y0 x1 y1} $items {
    set box [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $dbu)} }]
    lappend spots $box
    foreach reach {1.0 3.0} {
      set margin [expr {round($reach * $dbu)}]
      set found 0
      foreach {m name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
        foreach pin [$net getITerms] {
          set inst [$pin getInst]
          if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
          if {[llength [lmap p [$inst getITerms] { if {[$p getNet] ne "NULL" && [[$p getNet] getSigType] eq "CLOCK"} { set p } else continue }]]} continue
          set ib [$inst getBBox]
          if {[$ib xMax] < [lindex $box 0] - $margin || [$ib xMin] > [lindex $box 2] + $margin ||
              [$ib yMax] < [lindex $box 1] - $margin || [$ib yMin] > [lindex $box 3] + $margin} continue
          dict set cells [$inst getName] [list $inst [$inst getLocation]]
          set found 1
        }
      }
      if {$found} break
    }
  }
  puts "ECO: [llength $spots] markers after the first session, [dict size $nets] signal nets, cells to move: [dict keys $cells]"
  global_route -start_incremental
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set blockages {}
  set margin [expr {round(1.0 * $dbu)}]
  foreach box $spots {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  dict for {name entry} $cells {
    lassign $entry inst from
    puts "ECO: $name moved from $from to [$inst getLocation]"
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $net
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  global_connect
  puts "ECO: [dict size $nets] nets routed again at the markers"
  return [dict size $cells]
}

# The first session runs 30 passes, as in the routing stage. In clean-9 the first and second
# rounds' first sessions ended at 0 markers in their 15th and 27th passes. The third stood at 4
# Metal2 markers beside a clock net of lane a (clknet_1_0_1_clk_a_regs, in u_lane_a/u_align) from
# its 20th pass to its 58th, with stubborn-tile passes of up to an hour, when the first session
# ran 64 passes; and with 30, two rip-up sessions of the marker nets alone took it to 9 and then 13
# markers. So the cells at the first session's markers move before their nets are routed again.
set report $link_build/reports/${output}_drc.rpt
link_route_clean $report 30 {}
set file [open $report]
set first_markers [regexp -all -line {^violation type:} [read $file]]
close $file
if {$first_markers && [link_nudge_markers $report]} {
  link_route_clean $report 20 {5 20}
} elseif {$first_markers} {
  link_route_clean $report 5 {20}
}

# antennas that the new wires break
set rounds 0
while {[check_antennas -report_file $link_build/reports/${output}_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $diode -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_placement
  filler_placement $fill_cells
  global_connect
  link_route_clean $link_build/reports/${output}_drc_$rounds.rpt 30 {5 20}
  incr rounds
}

# The ECO fails on any marker or antenna net that it leaves.
set file [open $link_build/reports/${output}_drc[expr {$rounds ? "_[expr {$rounds - 1}]" : ""}].rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $link_build/reports/${output}_antenna_final.rpt]
puts "ECO: $markers markers and $antenna_nets antenna nets left"
if {$markers || $antenna_nets} {
  link_save ${output}_failed
  error "the ECO left $markers markers and $antenna_nets antenna nets"
}

link_save $output
