# jrx_link detailed routing with rip-up sessions, shared by the routing stage and the ECO

# Signal nets that hold markers after a route lose their wires and are routed again, in one session
# of their own for each entry of sessions (its passes). Clock nets keep their wires. In run
# jrx_link-route-7 the routing stage's first route stood at 7 markers after 30 passes, and two such
# sessions, with a lane's capture clock net among the nets, took it to 66 and then 28 markers, so the
# routing stage now runs none and leaves its markers to the ECO, which moves the cells at them first.
# A pin that the router finds no access point for stops it (DRT-1231). In the first ECO round on
# 591bedd that was u_marks_b/u_ram/A_BM[0], an SRAM pin with no cell within 5 um, on a net that kept
# its wire. The pin's net and every signal net with a guide within 5 um of the pin lose their
# wires, and the route runs again, three times at most.
proc link_route_access {options} {
  set block [ord::get_db_block]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  for {set retry 0} {1} {incr retry} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    if {$retry >= 3 || ![regexp {Pin (\S+) does not have access point} $text match name]} { error $message }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]] }
    if {$inst eq "NULL"} { error "$message: no cell for $name" }
    set pin [$inst findITerm [string map {\\ {}} [string range $name [expr {$slash + 1}] end]]]
    if {$pin eq "NULL"} { error "$message: no pin $name" }
    set box [$pin getBBox]
    set nets [dict create]
    if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getNet] getName] [$pin getNet] }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      foreach guide [$net getGuides] {
        set g [$guide getBox]
        if {[$g xMax] < [$box xMin] - $margin || [$g xMin] > [$box xMax] + $margin ||
            [$g yMax] < [$box yMin] - $margin || [$g yMin] > [$box yMax] + $margin} continue
        dict set nets [$net getName] $net
        break
      }
    }
    dict for {net_name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "detailed route: no access point on $name, [dict size $nets] nets routed again: [dict keys $nets]"
  }
}

proc link_route_clean {report first_passes sessions} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    set passes [expr {$attempt == 0 ? $first_passes : [lindex $sessions [expr {$attempt - 1}]]}]
    link_route_access [list -output_drc $report -drc_report_iter_step 5 -verbose 1 -droute_end_iter $passes]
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
