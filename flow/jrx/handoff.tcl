# Hand-off views of a final database, one step a session: the top's LEF, netlist and Liberty, either level's SDC

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set step $::env(HANDOFF_STEP)
set level [expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : "jrx"}]
set out $::env(HANDOFF_OUT)

# corner files: standard cells, SRAMs and the signed-off extraction
set corner_files {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C slow}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C typ}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C fast}
}

proc read_corner {corner} {
  global corner_files platform srams level
  lassign [dict get $corner_files $corner] cells sram_suffix short
  define_corners $corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $srams/$sram$sram_suffix.lib
  }
  if {$level eq "jrx"} {
    read_liberty -corner $corner $::env(LINK_VIEWS)/jrx_link_$short.lib
  }
}

# Rectangles of a rectilinear polygon, in horizontal slabs between its vertex rows.
proc polygon_boxes {points} {
  set edges {}
  set ys {}
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {$i + 1}]] x1 y1
    lappend ys $y0
    if {$x0 == $x1 && $y0 != $y1} { lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
  }
  set ys [lsort -integer -unique $ys]
  set boxes {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set low [lindex $ys $i]
    set high [lindex $ys [expr {$i + 1}]]
    set xs {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} { lappend xs $x }
    }
    foreach {left right} [lsort -integer $xs] { lappend boxes [list $left $low $right $high] }
  }
  return $boxes
}

proc polygon_contains {points x y} {
  set inside 0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {$i + 1}]] x1 y1
    if {$x0 == $x1 && $x0 > $x && (($y0 <= $y && $y < $y1) || ($y1 <= $y && $y < $y0))} { set inside [expr {!$inside}] }
  }
  return $inside
}

proc outline_points {block} {
  set points {}
  set vector [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] ne [lindex $points end]} { lappend points [lindex $points 0] }
  return $points
}

# The abstract read back must have the outline's box, every obstruction inside the L, the L on
# OVERLAP, antenna figures on every signal pin, and the supply pins on TopMetal2.
proc check_lef {path points} {
  set failures {}
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  read_lef -library $path
  set master [[ord::get_db] findMaster jrx]
  if {$master eq "NULL"} { error "$path holds no macro jrx" }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend failures "size [$master getWidth] x [$master getHeight], outline box $width x $height"
  }
  set area 0.0
  foreach box [polygon_boxes $points] {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set covered {}
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    set x0 [$obstruction xMin]
    set y0 [$obstruction yMin]
    set x1 [$obstruction xMax]
    set y1 [$obstruction yMax]
    if {![dict exists $covered $layer]} { dict set covered $layer 0.0 }
    dict set covered $layer [expr {[dict get $covered $layer] + double($x1 - $x0) * ($y1 - $y0)}]
    foreach {x y} [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - 1}] [expr {$y1 - 1}] \
        [expr {$x0 + 1}] [expr {$y1 - 1}] [expr {$x1 - 1}] [expr {$y0 + 1}] [expr {$x0 + 1}] [expr {$y0 + 1}]] {
      if {![polygon_contains $points $x $y]} {
        lappend failures "$layer obstruction $x0 $y0 $x1 $y1 reaches outside the outline"
        break
      }
    }
  }
  foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {![dict exists $covered $layer] || abs([dict get $covered $layer] - $area) > 1} {
      lappend failures "$layer obstructions cover [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $units / $units : 0}] um2, the outline [expr {$area / $units / $units}] um2"
    }
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
      continue
    }
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} { lappend failures "[$mterm getName] has a pin on [[$box getTechLayer] getName]" }
      }
    }
  }

  # odb keeps no diffusion area that Tcl can read, so the pins' figures are read from the text
  set file [open $path]
  set bare {}
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set signal 0
      set figures 0
    }
    if {$pin eq ""} continue
    if {[regexp {USE SIGNAL} $line]} { set signal 1 }
    if {[regexp {ANTENNA(GATE|DIFF)AREA} $line]} { set figures 1 }
    if {[regexp {^  END } $line]} {
      if {$signal && !$figures} { lappend bare $pin }
      set pin ""
    }
  }
  close $file
  if {[llength $bare]} { lappend failures "[llength $bare] of $signals signal pins without antenna figures ([lrange $bare 0 4])" }
  foreach failure $failures { puts "FAIL lef: $failure" }
  if {[llength $failures]} { error "$path: [llength $failures] faults" }
  puts "lef: $path passes, $signals signal pins, L of [expr {$area / $units / $units}] um2"
}

file mkdir [file dirname $out]

if {$step eq "check-lef"} {
  read_db $::env(HANDOFF_ODB)
  check_lef $out [outline_points [ord::get_db_block]]
  exit
}

# netlist without fill cells
if {$step eq "netlist"} {
  read_db $::env(HANDOFF_ODB)
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out.tmp
  file rename -force $out.tmp $out
  exit
}

# Abstract. OpenROAD writes the outline's bounding box as SIZE and blocks the whole box on every
# layer, the notch too. We keep SIZE, since LEF has no other outline, and replace the
# obstructions with the L on every layer and on OVERLAP, which tools that place blocks by their
# true outline read. The notch is then free for the chip's routing and its clock block.
if {$step eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set points [outline_points $block]
  set boxes [polygon_boxes $points]
  write_abstract_lef -bloat_occupied_layers $out.box

  # antenna figures of each signal pin, from the cells on its net
  set cell_lef [open $platform/lef/sg13g2_stdcell.lef]
  set master ""
  while {[gets $cell_lef line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
      dict set antenna $master/$pin $kind $area
    }
  }
  close $cell_lef
  set figures {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $antenna $key]} {
        error "[$bterm getName] reaches $key, which has no antenna figures"
      }
      dict for {kind area} [dict get $antenna $key] {
        if {$kind eq "GATE"} { set gate [expr {$gate + $area}] } else { set diffusion [expr {$diffusion + $area}] }
      }
    }
    set lines {}
    if {$diffusion > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f LAYER Metal1 ;" $diffusion] }
    if {$gate > 0} { lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f LAYER Metal1 ;" $gate] }
    dict set figures [$bterm getName] [join $lines \n]
  }

  # The supply pins keep their TopMetal2 ports alone. The grid's TopMetal1 straps also reach the
  # north and south edges, but the block's IR analysis feeds it at the TopMetal2 strap ends only.
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
  }
  set in [open $out.box]
  set text [open $out.tmp w]
  set inside_obstructions 0
  set layers {}
  set port {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      puts $text $line
      continue
    }
    if {$pin in $supplies && [regexp {^\s*PORT\s*$} $line]} {
      set port [list $line]
      continue
    }
    if {[llength $port]} {
      lappend port $line
      if {[regexp {^\s*END\s*$} $line]} {
        if {![regexp {LAYER TopMetal1 } [join $port]]} { puts $text [join $port \n] }
        set port {}
      }
      continue
    }
    if {[regexp {^\s*USE SIGNAL\s*;} $line] && [dict exists $figures $pin]} {
      puts $text $line
      if {[dict get $figures $pin] ne ""} { puts $text [dict get $figures $pin] }
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obstructions 1
      continue
    }
    if {$inside_obstructions} {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { lappend layers $layer }
      if {[regexp {^\s*END\s*$} $line]} {
        puts $text "  OBS"
        foreach layer [linsert $layers 0 OVERLAP] {
          puts $text "    LAYER $layer ;"
          foreach box $boxes {
            puts $text "      RECT [join [lmap value $box { format %g [expr {double($value) / $units}] }]] ;"
          }
        }
        puts $text "  END"
        set inside_obstructions 0
      }
      continue
    }
    puts $text $line
  }
  close $in
  close $text
  file delete $out.box
  check_lef $out.tmp $points
  file rename -force $out.tmp $out
  exit
}

# Each corner's model is written in a session of its own: with several corners loaded, every
# model would get the slow corner's clock-to-output. The constraints are read without
# set_driving_cell, since write_timing_model would add the clock port's driver to every arc.
if {$step eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner $corner
  read_db $::env(HANDOFF_ODB)
  set source [open $::env(HANDOFF_SDC)]
  set undriven $out.sdc
  set copy [open $undriven w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
  }
  close $source
  close $copy
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $undriven
  file delete $undriven
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # scan_en is left free and the chains' ports timed, so that the model has the scan arcs beside
  # the mission ones, as the partition's have; shift's SDC holds scan_en high for the chip.
  # test_mode stays low, so rst_n reaches only the reset synchronizer.
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set inputs [get_ports -filter "direction == input" *]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports link_clk]]
  set inputs [lsearch -all -inline -not -exact $inputs [get_ports test_mode]]
  source $root/flow/jrx/model.tcl
  top_write_model $corner [lindex [dict get $corner_files $corner] 2] $out.tmp $inputs [get_ports rst_n]
  file rename -force $out.tmp $out
  exit
}

# Constraints as plain SDC: the port budgets' reference register, which the mode's SDC finds at
# run time from the tree, is written out by name, so the file reads without the sign-off helper.
if {$step eq "sdc"} {
  read_corner slow_1p08V_125C
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_sdc -digits 4 $out.tmp
  file rename -force $out.tmp $out
  exit
}

error "unknown HANDOFF_STEP $step"
