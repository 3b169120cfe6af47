# Antenna figures of the partition's signal pins for the top's abstract

# Gate and diffusion area of every library pin, as {master/pin {gate diff}}. The figures are read
# back from LEF that odb writes of the loaded libraries, since odb's Tcl interface cannot return
# the area lists of a pin. Per pin, the largest entry counts, as in check_antennas.
proc link_library_antennas {} {
  set areas {}
  foreach lib [[ord::get_db] getLibs] {
    close [file tempfile path .lef]
    if {![odb::write_lef $lib $path]} {
      error "odb could not write the LEF of [$lib getName]"
    }
    set file [open $path]
    set text [read $file]
    close $file
    file delete $path

    set master ""
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set model OXIDE1
        continue
      }
      if {$pin eq ""} continue
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
      }
      regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model
      if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} continue
      if {![string is double -strict $value]} {
        error "odb wrote an unreadable antenna line for $master/$pin: $line"
      }
      if {$kind eq "GATE" && $model ne "OXIDE1"} continue
      set key $master/$pin
      if {![dict exists $areas $key]} {
        dict set areas $key {0.0 0.0}
      }
      lassign [dict get $areas $key] gate diff
      if {$kind eq "GATE"} {
        set gate [expr {max($gate, $value)}]
      } else {
        set diff [expr {max($diff, $value)}]
      }
      dict set areas $key [list $gate $diff]
    }
  }
  if {[lsearch -not -real -exact -index 0 [dict values $areas] 0] < 0} {
    error "the loaded libraries give no pin any gate area"
  }
  return $areas
}

proc link_area {value} {
  return [regsub {\.?0+$} [format %.5f $value] ""]
}

# Write ANTENNAGATEAREA (the gates on the port's net inside the partition) and ANTENNADIFFAREA
# (its drivers and antenna diodes) onto every signal pin of the abstract. A pin without gates
# or without diffusion inside gets no line of that kind, so the top's checker sees no gate there.
proc link_lef_antennas {lef} {
  set areas [link_library_antennas]
  set figures {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "pin $name has no net in the partition"
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $areas $key]} {
        lassign [dict get $areas $key] pin_gate pin_diff
        set gate [expr {$gate + $pin_gate}]
        set diff [expr {$diff + $pin_diff}]
      }
    }
    set lines {}
    if {$gate > 0} {
      lappend lines "    ANTENNAGATEAREA [link_area $gate] ;"
    }
    if {$diff > 0} {
      lappend lines "    ANTENNADIFFAREA [link_area $diff] ;"
    }
    dict set figures $name $lines
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set out {}
  set pin ""
  set done {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*ANTENNA} $line]} {
      error "the abstract already has antenna lines: [string trim $line]"
    }
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      set pin [string map {\\ ""} $pin]
      continue
    }
    if {$pin eq "" || ![regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} continue
    if {$use in {POWER GROUND}} {
      set pin ""
      continue
    }
    if {![dict exists $figures $pin]} {
      error "the abstract's pin $pin is no signal pin of the partition"
    }
    if {[dict exists $done $pin]} {
      error "the abstract has pin $pin twice"
    }
    lappend out {*}[dict get $figures $pin]
    dict set done $pin 1
    set pin ""
  }
  set missing {}
  set bare {}
  dict for {name lines} $figures {
    if {![dict exists $done $name]} {
      lappend missing $name
    }
    if {![llength $lines]} {
      lappend bare $name
    }
  }
  if {[llength $missing]} {
    error "the abstract lacks the signal pins [lrange $missing 0 9]"
  }

  set file [open $lef w]
  puts $file [join $out \n]
  close $file

  puts "antenna figures on [expr {[dict size $figures] - [llength $bare]}] of [dict size $figures] signal pins of $lef"
  if {[llength $bare]} {
    puts "no gate or diffusion inside behind [llength $bare] pins: [lrange $bare 0 9]"
  }
}
