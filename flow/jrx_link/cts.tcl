# jrx_link clock tree, then timing repair against the port budgets on the built tree

source [file join [file dirname [file normalize [info script]]] common.tcl]
# Clock buffers join the nearer band (cts_fences.tcl), not the one their name picks.
source [file join [file dirname [file normalize [info script]]] cts_fences.tcl]
# Clock gates and the earliest registers are balanced after the tree builder (cts_balance.tcl).
source [file join [file dirname [file normalize [info script]]] cts_balance.tcl]
link_load 5_2_place

# tree
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most, and
# the root gets a buffer every 150 um. Strong buffers keep the SRAM clock slew low, since the
# SRAM write port's hold grows with it (0.85 ns at 8 ps, 1.38 ns at 0.6 ns on the address).
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 150 -repair_clock_nets
set_propagated_clock [all_clocks]

# The tree builder can leave a gated branch's root buffer driving 16 buffers, twice the Liberty
# fanout limit, so such loads are split by position under buffers of their own.
proc link_split_clock_fanout {limit} {
  set count 0
  foreach driver [get_pins -hierarchical clkbuf_*/X] {
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] <= $limit} continue
    set placed {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend placed [list $pin $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {int(ceil([llength $placed] / double($limit)))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [link_um [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]]
      set y [link_um [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]]
      # Named here, since generating a name stops in this OpenROAD on a hierarchical database.
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
        -load_pins [lmap entry $group {lindex $entry 0}] -location [list $x $y] \
        -buffer_name clock_split_$count -net_name clock_split_net_$count
      incr count
    }
    puts "clock net [get_full_name $net]: [llength $loads] loads split into $groups"
  }
}
link_split_clock_fanout 8

# The tree builder can hang a register on a branch net, beside the tree buffers that it drives.
# On one clean run of 3772830 u_read_a/multiframe_end[1] sat so on a net from the south band to
# leaf buffers in the north, and its clock slew at the typical corner was 238 ps against 150 ps.
# Such registers get a buffer of their own beside them.
proc link_leaf_registers {} {
  set count 0
  foreach driver [get_pins -hierarchical clkbuf_*/X] {
    set net [get_nets -of_objects $driver]
    set buffers 0
    set registers {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match clkbuf_* [get_name [get_cells -of_objects $pin]]]} { incr buffers }
      if {[string match sg13g2_*df* $master]} { lappend registers $pin }
    }
    if {!$buffers || ![llength $registers]} continue
    set xs {}
    set ys {}
    foreach pin $registers {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [link_um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [link_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $registers \
      -location [list $x $y] -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count
    puts "clock net [get_full_name $net]: [llength $registers] registers beside $buffers buffers get clock_leaf_$count"
    incr count
  }
  return $count
}
puts "registers on branch nets given a buffer: [link_leaf_registers]"
# the registers' clock arrivals as built, and again once the buffers are legalized in their bands
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow

# Clock buffers go to their loads where these lie on one side of the SRAM stack (cts_fences.tcl).
for {set round 0} {$round < 6} {incr round} {
  set moved [link_clock_to_loads]
  puts "clock buffers moved to their loads, round $round: $moved"
  if {!$moved} break
}

# Clock buffers join no fence until they are given one.
link_join_fences location
detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes slow

# Gated branches and the earliest registers, on the legalized tree (cts_balance.tcl); the new
# buffers then join the nearer band.
puts "clock gates balanced: [link_balance_gates 150]"
puts "buffers ahead of early registers: [link_trim_early 30 0.1]"
link_join_fences location
detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes slow

# The port budgets count from the mean register clock arrival, which exists only now, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $link_root/constraints/jrx_link_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# repair
# The hold margin covers the gap between the placement estimate and extraction at the fast
# corner. Every write-port and read-address pin of the SRAMs needs about 1 ns at the slow
# corner, which takes two delay cells a pin.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.08

# No optimize_mirroring: its result from one database depended on what the session had run before
# (four outcomes in six runs of this stage, run repeat-1).
link_join_fences location
detailed_placement
check_placement -verbose
estimate_parasitics -placement

link_report 6_cts
link_save 6_cts
