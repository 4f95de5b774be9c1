# Lockup latch paths in the functional mode

source $::env(PROJECT_ROOT)/scripts/timing_session.tcl

# The functional constraints cut hold through the lockup latches, some of which join two
# branches of clk_core. That cut holds only if every latch output reaches nothing but scan
# data pins, through buffers at most, of flops whose scan enable is the scan_en port
# through buffers alone. With scan_en held at 0 those flops take their functional input.

# Return the input pins that a net reaches, through buffers and delay cells, and note
# the output ports that it reaches in ::reached_ports.
proc reached_pins {net} {
  set found {}
  set ::reached_ports {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property [$pin instance] ref_name]
      # Skip antenna diodes, which the router's repair may hang on a latch output. They
      # take no data.
      if {$cell eq "sg13g2_antennanp"} continue
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          lappend todo [get_nets -of_objects $output]
        }
      } else {
        lappend found $pin
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      foreach port [get_ports -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          lappend ::reached_ports [get_full_name $port]
        }
      }
    }
  }
  return $found
}

# trace the scan enable
set enables {}
foreach pin [reached_pins [get_nets scan_en]] {
  dict set enables [get_full_name $pin] 1
}
puts "scan_en reaches [dict size $enables] pins through buffers"

# check every lockup latch
set latches [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_*]
if {![llength $latches]} {
  error "no lockup latch in the netlist"
}
set faults {}
set loads 0
foreach latch $latches {
  set name [get_full_name $latch]
  set output [get_pins $name/Q]
  set pins [reached_pins [get_nets -of_objects $output]]
  foreach port $reached_ports {
    lappend faults "$name reaches the port $port"
  }
  foreach pin $pins {
    incr loads
    set pin_name [get_full_name $pin]
    if {[get_property $pin lib_pin_name] ne "SCD"} {
      lappend faults "$name reaches $pin_name, which is no scan data pin"
      continue
    }
    set enable "[get_full_name [$pin instance]]/SCE"
    if {![dict exists $enables $enable]} {
      lappend faults "$name reaches $pin_name, whose flop takes its scan enable from elsewhere than scan_en"
    }
  }
}
puts "[llength $latches] lockup latches reach $loads pins"
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "[llength $faults] lockup latch loads could take data in the functional mode"
}
puts "PASS every lockup latch reaches only scan data pins of flops enabled by scan_en"
