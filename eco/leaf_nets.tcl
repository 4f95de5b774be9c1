# Clock leaves of the ECO's flops

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
load_design $::env(LEAF_DATABASE) 1
read_extracted $::env(LEAF_SPEF)
set block [ord::get_db_block]

# find the leaf nets
# The ECO's database gives them from its new flops and writes them down, and the start's
# database reads them back.
if {[info exists ::env(LEAF_CELLS)]} {
  set channel [open $::env(LEAF_CELLS)]
  set names {}
  foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in $::env(LEAF_DATABASE)"
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [lsearch -exact $names [[$clock getNet] getName]] < 0} {
      lappend names [[$clock getNet] getName]
    }
  }
  close $channel
  set channel [open $::env(LEAF_NETS) w]
  puts $channel [join $names "\n"]
  close $channel
} else {
  set channel [open $::env(LEAF_NETS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
}

# report slew and latency at every sink, slow corner
puts "Clock leaves of $::env(LEAF_DATABASE) at the slow corner"
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(LEAF_DATABASE)"
  }
  set slews {}
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend slews [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "net $name has no sink"
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: %d sinks, slew up to %.1f ps, latency %.3f to %.3f ns, skew %.1f ps" $name [llength $arrivals] \
    [tcl::mathfunc::max {*}$slews] $early $late [expr {1000 * ($late - $early)}]]
}
