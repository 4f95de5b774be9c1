# Net names that read back

# OpenROAD's SPEF reader takes a slash inside a name for a hierarchy divider, so such a
# net gets no parasitics (STA-1650). Yosys gives the wires of an inlined function the
# source file's path as part of their name. Every net and instance name is therefore
# kept to letters, digits and the characters _ $ . [ ], of which every name that read back
# from the released layouts is made, and any other character becomes _.
set allowed {^[A-Za-z0-9_$.\[\]]+$}

set netlist $::env(NET_NAMES_NETLIST)
set top $::env(NET_NAMES_TOP)
puts "Checking net and instance names in $netlist"
set channel [open $netlist]
set text [read $channel]
close $channel

# Return the port names of the top module.
proc top_ports {text top} {
  if {![regexp -indices -line "^module\\s+$top\\s*\\(" $text found]} {
    error "no module $top in the netlist"
  }
  set start [lindex $found 0]
  set end [string first "\nendmodule" $text $start]
  set ports {}
  foreach {match name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s+)?(\S+)\s*;} \
      [string range $text $start $end]] {
    lappend ports [string trimleft $name "\\"]
  }
  return [lsort $ports]
}

# Return the escaped names that are not module names and break the rule.
proc bad_names {text allowed} {
  set modules {}
  foreach {match name} [regexp -all -inline -line {^module\s+\\?(\S+)\s*\(} $text] {
    dict set modules $name 1
  }
  set bad {}
  foreach {match name} [regexp -all -inline {\\(\S+)\s} $text] {
    if {[dict exists $modules $name] || [regexp $allowed $name]} continue
    dict set bad $name 1
  }
  return [dict keys $bad]
}

# rename every name that breaks the rule
# A new name that is taken already gets a number, and the top's ports never change.
set ports [top_ports $text $top]
set taken {}
foreach word [regexp -all -inline {[^\s(),;]+} $text] {
  dict set taken [string trimleft $word "\\."] 1
}
set renames {}
foreach name [bad_names $text $allowed] {
  if {$name in $ports} {
    error "port $name of $top breaks the naming rule, and a port is never renamed"
  }
  set base [regsub -all {[^A-Za-z0-9_$.\[\]]} $name _]
  set new $base
  set count 0
  while {[dict exists $taken $new]} {
    set new ${base}_[incr count]
  }
  dict set taken $new 1
  lappend renames "\\$name " "\\$new "
  puts "Renamed $name to $new"
}

# write the netlist back only when a name changed
if {[llength $renames]} {
  set text [string map $renames $text]
  set channel [open $netlist.names w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $netlist.names $netlist
}

# check the result
# Yosys must still read the netlist, no name may break the rule, and the top's ports
# must stand as they were.
yosys read_verilog $netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set left [bad_names $text $allowed]
if {[llength $left]} {
  error "names that do not read back are left in $netlist: [join $left {, }]"
}
if {[top_ports $text $top] ne $ports} {
  error "the ports of $top changed"
}
puts "Net names: [expr {[llength $renames] / 2}] renamed, all names read back"
