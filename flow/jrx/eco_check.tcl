# Check of the ECO's routed database in a session of its own: the detailed router starts from the
# saved wires, mends what it finds within five passes, and the stage fails on any marker, unrouted
# net or antenna net left (see eco.tcl).

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]]
file mkdir $reports
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
detailed_route -output_drc $reports/eco_check_drc.rpt -droute_end_iter 5 -verbose 1
set file [open $reports/eco_check_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set antenna_count [check_antennas -report_file $reports/eco_check_antenna.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "ECO check: $markers markers, [llength $unrouted] unrouted nets $unrouted, $antenna_count antenna nets"
if {$markers || [llength $unrouted] || $antenna_count} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
  error "ECO check: $markers markers, [llength $unrouted] unrouted nets and $antenna_count antenna nets"
}
write_db $::env(STAGE_OUTPUT)
