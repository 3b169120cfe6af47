# jrx_link open nets: a routed net whose wires do not reach every pin, found from an extraction
# with the kit's RCX rules, as sign-off's extraction finds it. LINK_OPENS_STEP=find lists them in
# reports/<stage>_opens.txt; LINK_OPENS_STEP=fix takes their wires off, routes them again on their
# guides and saves the stage. In run jrx_link-clean-2 the routing stage left net8988 (fanout8993 to
# u_regs/_859_/A) open with no marker on it, and sign-off's extraction for the ECO refused it.
# The finding session does not save: the extraction stays out of the stage's database.

source [file join [file dirname [file normalize [info script]]] common.tcl]
set stage $::env(LINK_OPENS_STAGE)
set list_file $link_build/reports/${stage}_opens.txt
link_load $stage
set block [ord::get_db_block]

if {$::env(LINK_OPENS_STEP) eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $link_build/reports/${stage}_opens.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  # Drivers with partial parasitics are listed after their count, one driver a line with its
  # unreached loads below it, indented further.
  set nets {}
  set partial 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial 1
      continue
    }
    if {[regexp {^Found } $line]} { set partial 0; continue }
    if {!$partial || ![regexp {^ (\S+)$} $line -> pin]} continue
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "open nets: no instance for driver $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend nets [$net getName]
  }
  if {[info exists count] && $count != [llength $nets]} {
    error "open nets: read [llength $nets] of $count partially annotated drivers"
  }
  set file [open $list_file w]
  foreach name $nets { puts $file $name }
  close $file
  puts "open nets: [llength $nets] ($nets)"
  exit
}

# fix: the listed nets lose their wires and are routed again
file delete $link_build/reports/${stage}_opens_fix.done
set file [open $list_file]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "open nets: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "open nets: [llength $names] routed again"
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
  -clock $link_min_routing_layer-$link_max_routing_layer
source [file join [file dirname [file normalize [info script]]] route_clean.tcl]
# The routing stage's markers go to the ECO, so five passes serve there; an ECO round must end with
# none. On jrx_link-clean-2's routed database twenty passes took 25 minutes and went from the
# stage's 7 markers to 2.
set report $link_build/reports/${stage}_opens_drc.rpt
link_route_clean $report [expr {$stage eq "7_2_route" ? 5 : 20}] {}
# The routing stage hands its markers to the ECO: they are now those of this route.
if {$stage eq "7_2_route"} {
  file copy -force $report $link_build/reports/7_2_route_markers.rpt
}
set file [open $report]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_nets [check_antennas -report_file $link_build/reports/${stage}_opens_antenna.rpt]
puts "open nets: $markers markers and $antenna_nets antenna nets after the route"
# The ECO fails on any marker or antenna net that it leaves; the routing stage leaves them to the ECO.
if {$stage ne "7_2_route" && ($markers || $antenna_nets)} {
  link_save ${stage}_failed
  error "open nets: the route left $markers markers and $antenna_nets antenna nets"
}
link_save $stage
# The session that routed net8988 on jrx_link-clean-2 saved its database and then ended with exit
# status 1, with no error in its log; make reads this file instead, and the next search decides.
set file [open $link_build/reports/${stage}_opens_fix.done w]
puts $file "$markers markers, $antenna_nets antenna nets"
close $file
