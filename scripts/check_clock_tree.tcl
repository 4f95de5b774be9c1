# Clock insertion and skew

source $::env(PROJECT_ROOT)/scripts/timing_session.tcl
source $::env(PROJECT_ROOT)/scripts/clock_tree.tcl

set failures 0
proc judge {name value limit detail} {
  global failures
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s: %.3f ns, at most %.2f ns (%s)" $verdict $name $value $limit $detail]
}

# walk clk_core to its sinks
walk_clock_tree clk_core
set sinks [tree_sinks]
set counts {}
foreach pin $sinks {
  dict incr counts $tree(kind,$pin)
}
puts "clk_core reaches [llength $sinks] sinks: $counts"

# measure the scope's figures
# The partition's own figures hold for all four copies, since it is hardened
# once. They include the driving cell that its SDC puts on the clock pin
# (about 0.2 ns), where the top has its regional gate.
switch $scope {
  grid {
    lassign [tree_insertion $sinks] late pin
    judge "insertion within a partition" $late 2.7 "partition pin to [get_full_name $pin]"
    lassign [tree_skew $sinks] skew late_pin early_pin
    judge "skew within a partition" $skew 0.6 "late [get_full_name $late_pin], early [get_full_name $early_pin]"
  }
  top {
    set pins [tree_sinks block]
    if {[llength $pins] != 4} {
      error "clk_core reaches [llength $pins] partition clock pins, not 4"
    }
    foreach pin $pins {
      puts [format "  %s: late %.3f ns, early %.3f ns" [get_full_name $pin] [arrival $pin max rise] [arrival $pin min rise]]
    }
    lassign [tree_skew $pins] skew late_pin early_pin
    judge "skew among the partition clock pins" $skew 0.25 "late [get_full_name $late_pin], early [get_full_name $early_pin]"
  }
  flat {
    if {[llength [tree_sinks block]]} {
      error "the flat block still holds partition views"
    }
    lassign [tree_insertion $sinks] late pin
    judge "insertion from the block clock pin" $late 5.1 "to [get_full_name $pin]"
    lassign [tree_skew $sinks] skew late_pin early_pin
    judge "skew across clk_core" $skew 0.8 "late [get_full_name $late_pin], early [get_full_name $early_pin]"
  }
}

if {$estimated} {
  puts "NOTE: the figures above rest on parasitics estimated from placement"
}
exit [expr {$failures ? 1 : 0}]
