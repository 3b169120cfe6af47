# Top scan chains by location, after global placement: scan_in[19:16] to scan_out[19:16].
# The flops are ordered along the L from its east end, column by column in a serpentine, and cut
# into four chains of equal length. No chain ends on a flop with a constant D (the first stage of a
# reset synchronizer or a reset retime register).

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set east [$die xMax]
set corners [[$block getDieAreaPolygon] getPoints]
set levels {}
for {set i 0} {$i < [$corners size]} {incr i} { lappend levels [[$corners get $i] getY] }
set leg_height [lindex [lsort -integer -unique $levels] 1]
set column [expr {40 * $dbu}]

# order key: column along the L, then across it, alternating
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {$y < $leg_height} {
    set along [expr {$east - $x}]
    set across $y
  } else {
    set along [expr {$east - $leg_height + $y}]
    set across $x
  }
  set slot [expr {$along / $column}]
  lappend keyed [list $slot [expr {$slot % 2 ? -$across : $across}] $inst]
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

proc constant_d {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "*tie*" [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# a net's driver cells that drive nothing any more
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
    odb::dbInst_destroy $inst
    foreach input $inputs { drop_unloaded $input }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set chains 4
set length [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[constant_d [lindex $members end]]} {
    foreach candidate [lreverse $members] {
      if {![constant_d $candidate]} break
    }
    set members [lsearch -all -inline -not -exact $members $candidate]
    lappend members $candidate
  }
  set bit [expr {16 + $chain}]
  set previous [port_net "scan_in\[$bit\]"]
  foreach inst $members {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }
  set out [$block findBTerm "scan_out\[$bit\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  drop_unloaded $old
  puts "chain $bit: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
