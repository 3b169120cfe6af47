# jrx_link detailed routing with rip-up sessions, shared by the routing stage and the ECO

# Nets that hold markers after the first route lose their wires and are routed again in a session of
# their own, first with five passes and then with twenty. The router's later passes had stood at 75
# markers in the read multiplexers of both lanes for ten passes (run jrx_link-route-6, first
# attempt). With the register block in the south band, the first route stood at the same two spots
# (a lane's capture clock net beside its snapshot registers, and one read multiplexer) from pass 30
# to pass 50 (third attempt), so the first route stops at 30 passes, and markers that the sessions
# leave go to the ECO, which moves the cells at them and routes their nets again.
proc link_route_clean {report first_passes} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    set passes [expr {$attempt == 0 ? $first_passes : ($attempt < 2 ? 5 : 20)}]
    detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1 -droute_end_iter $passes
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^violation type:} $text] || $attempt == 2} return
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      dict set nets $name $net
    }
    puts "detailed route: [dict size $nets] nets with markers routed again"
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
