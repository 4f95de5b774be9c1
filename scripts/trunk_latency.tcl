# Trunk latency of the routed top

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

set corner $::env(CORNERS)
set mode $::env(TRUNK_MODE)
set database $::env(TRUNK_DATABASE)
set spef $::env(TRUNK_SPEF)
if {[llength $corner] != 1} {
  error "one corner per session, not '$corner'"
}
puts "Loading $database in $mode at the $corner corner"
load_design $database 1
read_extracted $spef
set block [ord::get_db_block]

# Return a pin's name.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the output pin of a cell, or NULL for a cell without one.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# find the root mux
set port_loads [[[$block findBTerm clk_core] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clk_core drives [llength $port_loads] pins, expected the root mux alone"
}
set mux [[lindex $port_loads 0] getInst]
set root [output_of $mux]
if {$root eq "NULL" || ![[$root getNet] isDoNotTouch]} {
  error "[$mux getName] drives no frozen trunk net"
}
puts "Root mux [$mux getName] drives [[$root getNet] getName]"

# walk the trunk
# The trunk is the set of frozen nets below the root mux. A clock gate on it is a
# regional tap, a buffer that leaves it is a tap of the ungated branch or, behind a gate,
# of the dispatch H-tree, and a partition pin ends it. A partition gate reaches its pin
# through a frozen driver of its own. Diodes have no output and are passed over.
set gates {}
set ungated_taps {}
set dispatch_taps {}
set partition_pins {}
set trunk_drivers [list [pin_name $root]]
set todo [list [list [$root getNet] 1 ""]]
while {[llength $todo]} {
  lassign [lindex $todo 0] net stages gate
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend partition_pins $iterm
      set pin_gate([pin_name $iterm]) $gate
      continue
    }
    set output [output_of $inst]
    if {$output eq "NULL"} continue
    set frozen [expr {[$output getNet] ne "NULL" && [[$output getNet] isDoNotTouch]}]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend gates [list $iterm $output $stages]
      if {$frozen} {
        lappend todo [list [$output getNet] [expr {$stages + 1}] [pin_name $output]]
      }
    } elseif {$frozen} {
      lappend trunk_drivers [pin_name $output]
      lappend todo [list [$output getNet] [expr {$stages + 1}] $gate]
    } elseif {$gate ne ""} {
      lappend dispatch_taps [list $iterm $output $stages]
    } else {
      lappend ungated_taps [list $iterm $output $stages]
    }
  }
}

# name the taps
# A gate whose output reaches a partition pin takes the partition's name, and the
# dispatch and ungated taps are numbered from west to east.
set taps {}
set dispatch {}
foreach gate $gates {
  lassign $gate input output stages
  set driven {}
  foreach pin $partition_pins {
    if {$pin_gate([pin_name $pin]) eq [pin_name $output]} {
      lappend driven $pin
    }
  }
  if {[llength $driven] > 1} {
    error "[pin_name $output] drives [llength $driven] partition clock pins"
  }
  if {[llength $driven] == 1} {
    lappend taps [list [[[lindex $driven 0] getInst] getName] {*}$gate]
  } else {
    lappend dispatch [list dispatch {*}$gate]
  }
}
if {[llength $taps] != 4 || [llength $dispatch] != 1 || [llength $partition_pins] != 4} {
  error "found [llength $taps] partition gates, [llength $dispatch] other gates and\
    [llength $partition_pins] partition clock pins on the trunk, expected 4, 1 and 4"
}
set taps [lsort -index 0 $taps]
lappend taps {*}$dispatch
if {![llength $ungated_taps]} {
  error "no tap of the ungated branch leaves the trunk"
}
foreach kind {dispatch ungated} {
  set index 0
  foreach tap [lsort -integer -index 0 [lmap tap [set ${kind}_taps] {list [lindex [[[lindex $tap 0] getInst] getLocation] 0] $tap}]] {
    lappend taps [list ${kind}_$index {*}[lindex $tap 1]]
    incr index
  }
}
set partition_pins [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $partition_pins]

# check the annotation
# A trunk net that the parasitics missed would read as a bare pin-to-pin connection.
foreach tap $taps {
  lappend trunk_drivers [pin_name [lindex $tap 2]]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name in $trunk_drivers} {
    puts "unannotated trunk driver: $name"
    incr missing
  }
}
if {$missing} {
  error "$missing trunk drivers have no parasitics"
}

# find the clock of this mode
# Case analysis leaves one clock at the root mux.
with_output_to_variable text [list report_arrival -digits 4 [pin_name $root]]
set matches [regexp -all -inline {\((\S+) \^\) r [-0-9.e]+:[-0-9.e]+} $text]
set clocks [lsort -unique [lmap {match clock} $matches {set clock}]]
if {[llength $clocks] != 1} {
  error "expected one clock at the root mux, found '$clocks': $text"
}
set clock [lindex $clocks 0]
set source [join [lmap pin [get_property [get_clocks $clock] sources] {get_full_name $pin}]]
set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
puts "Clock $clock from port $source"

# Return the early and late latency of the rising edge at a pin.
proc latency {name} {
  global clock edge
  with_output_to_variable text [list report_arrival -digits 4 $name]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no $clock rising arrival at $name: $text"
  }
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Return the late rising slew at a pin.
proc slew {name} {
  with_output_to_variable text [list report_slews -digits 4 $name]
  if {![regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
    error "no rising slew at $name: $text"
  }
  return $late
}

# report the taps
set lines {}
lappend lines "Clock trunk of puli_csa in $mode at the $corner corner"
lappend lines "Clock $clock from port $source, rising edge, latency in ns with the 5% early and late derates"
lappend lines "Routed database [file tail $database], parasitics [file tail [file rootname $spef]]_$corner.spef"
lappend lines "Stages count the cells from the root mux to the tap input."
lappend lines ""
lappend lines [format "%-10s %-24s %6s %9s %9s %9s %9s" Tap Cell Stages "In early" "In late" "Out early" "Out late"]
foreach tap $taps {
  lassign $tap name input output stages
  lassign [latency [pin_name $input]] input_early input_late
  lassign [latency [pin_name $output]] output_early output_late
  lappend lines [format "%-10s %-24s %6d %9.3f %9.3f %9.3f %9.3f" $name [[$input getInst] getName] $stages \
    $input_early $input_late $output_early $output_late]
  puts [lindex $lines end]
}

# report the partition clock pins
lappend lines ""
lappend lines [format "%-24s %9s %9s %9s" "Partition clock pin" Early Late Slew]
set lates {}
foreach pin $partition_pins {
  set name [pin_name $pin]
  lassign [latency $name] early late
  lappend lates $late
  lappend lines [format "%-24s %9.3f %9.3f %9.3f" $name $early $late [slew $name]]
  puts [lindex $lines end]
}
lappend lines [format "Late arrivals at the partition pins spread %.3f ns" \
  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]

# report the mean register latency
# These are the arrivals from which the constraints count the port budgets. They cover
# the top's own registers and leave the partitions and SRAMs out.
lappend lines ""
foreach each [lsort [lmap each [all_clocks] {get_name $each}]] {
  set mean [mean_clock_arrival $each]
  if {$mean <= 0.0} {
    error "$each has no propagated register latency"
  }
  lappend lines [format "Mean latency of %s at the top's registers: %.3f ns" $each $mean]
  puts [lindex $lines end]
}

set report $::env(TRUNK_REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts "Wrote $report"
