# jrx_link scan chains by location, sourced after global placement
# The flops are taken in a serpentine through strips across the partition, from the north
# edge down, and the order is cut into equal chains. No chain ends on a synchronizer stage.

set block [ord::get_db_block]
set strip [link_dbu 20.0]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {([[$block getDieArea] yMax] - $y) / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set length [expr {int(ceil($count / double($link_scan_chains)))}]
puts "scan: $count flops in $link_scan_chains chains of up to $length"

# The net on an output pin, made where the pin drives nothing yet.
proc link_output_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set inst [$pin getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$pin getMTerm] getName]"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $link_scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set last [lindex $members end 2]
  if {[regexp $link_synchronizer_pattern [$last getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # scan input port to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $net
    set net [link_output_net [$inst findITerm Q]]
  }

  # The last flop drives the scan output port in place of the RTL's tie cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  $port connect $net
  puts "scan chain $chain: [llength $members] flops, [[lindex $members 0 2] getName] to [[lindex $members end 2] getName]"
}
