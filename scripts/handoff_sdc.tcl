# Hand-off constraints of one mode

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

set source $::env(SDC_FILE)
set target $::env(HANDOFF_SDC)
set database $::env(HANDOFF_DATABASE)
if {$::env(CORNERS) ne "slow typ fast"} {
  error "the budgets need the slow, typical and fast corners, not '$::env(CORNERS)'"
}
puts "Resolving [file tail $source] on $database"

# load the routed level at every corner
load_design $database 1
read_extracted $::env(HANDOFF_SPEF)

# read the constraints as text
set channel [open $source]
set lines [split [read -nonewline $channel] "\n"]
close $channel

# measure each clock that a budget counts from
set clocks {}
set means {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
  dict set clocks $name $clock
  foreach corner {slow typ fast} {
    set mean [mean_clock_arrival $clock $corner]
    if {$mean <= 0.0} {
      error "$clock has no propagated latency at the port registers at the $corner corner"
    }
    dict set means $clock $corner [format %.3f $mean]
  }
  puts "Mean arrival of $clock at the port registers: [dict get $means $clock] ns"
}
if {![dict size $clocks]} {
  error "[file tail $source] counts no budget from a mean arrival"
}

# rewrite the constraints
# A block that only the flow's own sessions skip, through an environment variable,
# is kept as the sign-off reads it, without the condition and the comment on it.
set output [list [lindex $lines 0] "# Hand-off copy, with every budget resolved on the routed layout"]
set depth 0
foreach line [lrange $lines 1 end] {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      lappend output [regsub {^    } $line ""]
    }
    continue
  }
  if {[regexp {^\s*if\s+\{!\[info exists ::env\(\w+\)\]\}\s+\{\s*$} $line]} {
    while {[string match "#*" [lindex $output end]]} {
      set output [lrange $output 0 end-1]
    }
    lappend output "# kept as the sign-off reads it"
    set depth 1
    continue
  }

  # The means of all three corners stand in a comment, so that a budget can be
  # resolved again for a corner that the numbers below do not serve.
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    lappend output "# Mean arrival of each clock at the port registers of the routed layout, in ns:"
    dict for {clock corners} $means {
      lappend output [format "#   %-9s slow %s  typ %s  fast %s" $clock {*}[dict values $corners]]
    }
    lappend output "# Each budget below adds that mean to an input delay or takes it from an output"
    lappend output "# delay, at the slow corner for -max and at the fast corner for -min, where the"
    lappend output "# sign-off times setup and hold. The numbers hold for propagated clocks."
    lappend output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue

  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(.+)$} $line \
      -> indent command name side budget objects]} {
    if {![dict exists $clocks $name]} {
      error "no mean arrival for \$$name in: $line"
    }
    set clock [dict get $clocks $name]
    if {$side eq "max"} {
      set corner slow
    } else {
      set corner fast
    }
    set mean [dict get $means $clock $corner]
    if {$command eq "set_input_delay"} {
      set delay [format %.3f [expr {$budget + $mean}]]
      lappend output "$indent# $budget ns budget + $mean ns mean $clock arrival, $corner corner"
    } else {
      set delay [format %.3f [expr {$budget - $mean}]]
      lappend output "$indent# $budget ns budget - $mean ns mean $clock arrival, $corner corner"
    }
    lappend output "$indent$command -clock $clock -$side $delay $objects"
    continue
  }
  lappend output $line
}

# refuse anything left that needs more than the netlist
foreach line $output {
  if {[string match "#*" [string trimleft $line]]} continue
  if {[regexp {::env|at_mean_arrival|mean_clock_arrival|clock_arrival|\{\*\}\$|^\s*source\s} $line]} {
    error "cannot resolve for the hand-off: $line"
  }
}

# write the copy
file mkdir [file dirname $target]
set channel [open $target.new w]
puts $channel [join $output "\n"]
close $channel
file rename -force $target.new $target
puts "Wrote $target"
