# jrx_link detailed routing with rip-up sessions, shared by the routing stage and the ECO

# Signal nets that hold markers after a route lose their wires and are routed again, in one session
# of their own for each entry of sessions (its passes). Clock nets keep their wires. In run
# jrx_link-route-7 the routing stage's first route stood at 7 markers after 30 passes, and two such
# sessions, with a lane's capture clock net among the nets, took it to 66 and then 28 markers, so the
# routing stage now runs none and leaves its markers to the ECO, which moves the cells at them first.
proc link_route_clean {report first_passes sessions} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    set passes [expr {$attempt == 0 ? $first_passes : [lindex $sessions [expr {$attempt - 1}]]}]
    detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1 -droute_end_iter $passes
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^violation type:} $text] || $attempt == [llength $sessions]} return
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      dict set nets $name $net
    }
    puts "detailed route: [dict size $nets] signal nets with markers routed again"
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
