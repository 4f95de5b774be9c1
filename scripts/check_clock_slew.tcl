# Clock path slew against the SDC limit

# record each slew limit on a clock as the mode's constraints are read
# A limit on a clock without -data_path binds its clock paths too. OpenSTA reads
# each calling frame as a list, so the wrapper's body must stay a plain list.
set limits {}
rename ::set_max_transition ::recorded_set_max_transition
proc ::set_max_transition {args} {
  set words $args
  sta::parse_key_args set_max_transition words keys {} flags {-clock_path -data_path -rise -fall}
  sta::parse_clk_cell_port_args [lindex $words 1] clocks cells ports
  set edges [expr {[info exists flags(-rise)] ? "rise" : [info exists flags(-fall)] ? "fall" : "rise fall"}]
  if {[info exists flags(-clock_path)] || ![info exists flags(-data_path)]} {
    foreach clock $clocks {
      foreach edge $edges {
        lappend ::limits [list [get_name $clock] $edge [lindex $words 0]]
      }
    }
  }
  uplevel 1 [linsert $args 0 ::recorded_set_max_transition]
}

source $::env(PROJECT_ROOT)/scripts/timing_session.tcl
source $::env(PROJECT_ROOT)/scripts/clock_tree.tcl

if {![llength $limits]} {
  puts "PASS no clock-path slew limit in constraints/${design}_$mode.sdc, so there is nothing to measure"
  exit 0
}

# read the slew at every pin of each limited clock tree
set failures 0
foreach limit $limits {
  lassign $limit clock edge value
  walk_clock_tree $clock
  set over 0
  set worst {0.0 ""}
  foreach pin $tree(order) {
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq ""} {
      error "no $edge slew at [get_full_name $pin]"
    }
    if {$slew > $value} {
      incr over
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  if {$over} {
    incr failures
  }
  puts [format "%s %s %s slew at %d clock pins: worst %.3f ns at %s, %d over the limit of %s ns" \
    $verdict $clock $edge [llength $tree(order)] {*}$worst $over $value]
}

if {$estimated} {
  puts "NOTE: the slews above rest on parasitics estimated from placement"
}
exit [expr {$failures ? 1 : 0}]
