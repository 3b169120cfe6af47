# Release strobe structure, one level per session of sta
# Environment: STROBE_LEVEL (top or link), STROBE_NETLIST and STROBE_LIBERTY (a list of files).
# The top's partitions stay black boxes, and their inside is checked on the partition's own netlist.

set level $::env(STROBE_LEVEL)
set failures 0

proc fail {message} {
  global failures
  puts "strobe: $message"
  incr failures
}

foreach file $::env(STROBE_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(STROBE_NETLIST)
link_design [expr {$level eq "top" ? "jrx" : "jrx_link"}]

proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

proc is_register {cell} {
  return [expr {[llength [get_pins -quiet [get_full_name $cell]/CLK]] && [llength [get_pins -quiet [get_full_name $cell]/Q]]}]
}

proc lib_flag {cell flag} {
  set lib [get_lib_cells -quiet -of_objects $cell]
  return [expr {[llength $lib] && [get_property $lib $flag]}]
}

# The single leaf driver of a net, or a port that drives it.
proc net_driver {net} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property [cell_of $pin] ref_name] eq "jrx_link"} continue
    if {[get_property $pin direction] eq "output"} { lappend drivers $pin }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { lappend drivers "port [get_full_name $port]" }
  }
  return $drivers
}

# Walk back from a partition pin of the top through buffers and inverters to a register.
proc trace_back {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  set inversions 0
  set stages {}
  while {1} {
    if {$net eq ""} {
      fail "$pin_name is not connected"
      return ""
    }
    set drivers [net_driver $net]
    if {[llength $drivers] != 1} {
      fail "$pin_name: net [get_full_name $net] has [llength $drivers] drivers"
      return ""
    }
    set driver [lindex $drivers 0]
    if {[string match "port *" $driver]} {
      fail "$pin_name is driven by $driver"
      return ""
    }
    set cell [cell_of $driver]
    set ref [get_property $cell ref_name]
    if {[is_register $cell] && [get_property $driver lib_pin_name] eq "Q"} {
      if {$inversions % 2} {
        fail "$pin_name: odd number of inverters after [get_full_name $cell]"
      }
      puts [format "  %-20s <- %s (%s) through %d buffer or inverter stages" $pin_name [get_full_name $cell] $ref [llength $stages]]
      return [get_full_name $cell]
    }
    if {[lib_flag $cell is_inverter]} {
      incr inversions
    } elseif {![lib_flag $cell is_buffer]} {
      fail "$pin_name: [get_full_name $cell] ($ref) is on the path and is not a buffer or inverter"
      return ""
    }
    lappend stages [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -quiet -of_objects $inputs]
  }
}

# Walk forward from a partition port through buffers and inverters, collecting register D pins.
proc trace_forward {net inversions registers_name} {
  upvar $registers_name registers
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [cell_of $pin]
    set ref [get_property $cell ref_name]
    if {[is_register $cell]} {
      if {[get_property $pin lib_pin_name] ne "D"} {
        fail "[get_full_name $net] reaches pin [get_full_name $pin] ($ref), not a register's D"
      } elseif {$inversions % 2} {
        fail "[get_full_name $net] reaches [get_full_name $pin] through an odd number of inverters"
      } else {
        lappend registers [get_full_name $cell]
      }
    } elseif {[lib_flag $cell is_buffer] || [lib_flag $cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [expr {[lib_flag $cell is_inverter] ? $inversions + 1 : $inversions}]
      trace_forward [get_nets -of_objects $output] $next registers
    } else {
      fail "[get_full_name $net] reaches [get_full_name $cell] ($ref), which is not a buffer, inverter or register"
    }
  }
}

if {$level eq "top"} {
  set links [lsort [lmap cell [get_cells -quiet -filter "ref_name == jrx_link"] {get_full_name $cell}]]
  if {$links ne {u_link0 u_link1 u_link2 u_link3}} {
    fail "partition instances are '$links', not u_link0 to u_link3"
  } else {
    puts "top: strobe and enable sources of each partition"
    set strobe_sources {}
    foreach link $links {
      lappend strobe_sources [trace_back $link/rel_strobe]
      trace_back $link/rel_enable
    }
    set strobe_sources [lsort -unique $strobe_sources]
    if {[llength $strobe_sources] != 1 || [lindex $strobe_sources 0] eq ""} {
      fail "rel_strobe of the four partitions comes from '$strobe_sources', not one register"
    } else {
      puts "top: one strobe register, [lindex $strobe_sources 0]"
    }
  }
} else {
  puts "jrx_link: release input registers"
  foreach port {rel_strobe rel_enable} {
    set registers {}
    set net [get_nets -quiet $port]
    if {$net eq ""} {
      fail "port $port is not connected"
      continue
    }
    trace_forward $net 0 registers
    if {[llength $registers] != 1} {
      fail "port $port reaches [llength $registers] registers ($registers), not exactly one"
    } else {
      puts [format "  %-20s -> %s" $port [lindex $registers 0]]
    }
  }
}

if {$failures} {
  puts "STROBE FAIL: $level, $failures faults"
  exit 1
}
puts "STROBE PASS: $level"
exit 0
