# Share of clk_core flops behind a regional gate

source $::env(PROJECT_ROOT)/scripts/timing_session.tcl
source $::env(PROJECT_ROOT)/scripts/clock_tree.tcl

# walk clk_core and name the gate above each pin
walk_clock_tree clk_core
set gates {}
foreach pin $tree(order) {
  if {![info exists gate($pin)]} {
    set gate($pin) ungated
  }
  foreach child $tree(children,$pin) {
    set gate($child) $gate($pin)
    set inst [$child instance]
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1" && [get_property $child lib_pin_name] eq "GCLK"} {
      set gate($child) [get_full_name $inst]
      lappend gates $gate($child)
    }
  }
}
puts "clk_core passes [llength $gates] regional gates: [lsort $gates]"
if {[llength $gates] != 5} {
  error "expected the five regional gates of csa_clock_gate"
}

# count the flops behind each gate
# Latches and SRAM clock pins are sinks but no flops, so they are listed apart.
set counts {}
set others {}
foreach pin [tree_sinks] {
  if {$tree(kind,$pin) eq "register"} {
    dict incr counts $gate($pin)
  } else {
    dict incr others [list $gate($pin) $tree(kind,$pin)]
  }
}
set total 0
foreach region [lsort [dict keys $counts]] {
  puts [format "  %-24s %6d flops" $region [dict get $counts $region]]
  incr total [dict get $counts $region]
}
dict for {key count} $others {
  lassign $key region kind
  puts [format "  %-24s %6d %s clock pins, not counted" $region $count $kind]
}
if {!$total} {
  error "clk_core reaches no flop"
}

# judge the share
set ungated [expr {[dict exists $counts ungated] ? [dict get $counts ungated] : 0}]
set share [expr {100.0 * ($total - $ungated) / $total}]
set verdict [expr {$share >= 85.0 ? "PASS" : "FAIL"}]
puts [format "%s clk_core flops behind a regional gate: %.1f%% (%d of %d), at least 85%%" \
  $verdict $share [expr {$total - $ungated}] $total]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
