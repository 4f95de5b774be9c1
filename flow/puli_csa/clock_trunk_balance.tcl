# Core clock branch balance

set block [ord::get_db_block]
set db [ord::get_db]

# Return the early and late arrival of a clock's rising edge at a pin.
proc balance_arrival {pin scene {clock clk_core}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no $clock arrival at $pin in the $scene corner: $text"
  }
  return [list $early $late]
}

# Return the clock pins below a pin, through the buffers of the tree.
proc balance_sinks {iterm} {
  set sinks {}
  set todo [list $iterm]
  while {[llength $todo]} {
    set iterm [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend todo $load
        }
      }
    }
  }
  return $sinks
}

# Read the internal clock latency of a hardened block from its Liberty view of a corner.
proc internal_latency {cell pin scene bound} {
  foreach file $::env([string toupper $scene]_LIB_FILES) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
      set start [string first "cell ($cell)" $text]
    }
    if {$start < 0} continue
    if {![regexp -indices -start $start "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} break
    set start [lindex $found 0]
    set end [string length $text]
    if {[regexp -indices -start [lindex $found 1] {\mpin\s*\(} $text next]} {
      set end [lindex $next 0]
    }
    set pattern [string map [list BOUND $bound] {BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)}]
    if {[regexp $pattern [string range $text $start $end] -> latency]} {
      return $latency
    }
    break
  }
  error "no ${bound}_clock_tree_path for $cell/$pin in the $scene Liberty views"
}

puts "Balancing the clock branches below the trunk"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# find the partition clock pins
# Each is the pin of a partition on a frozen trunk net.
set partition_pins {}
foreach inst [$block getInsts] {
  if {![string match $::env(PARTITION_PATTERN) [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend partition_pins $iterm
    }
  }
}
if {[llength $partition_pins] != 4} {
  error "found [llength $partition_pins] partition clock pins on the trunk, expected 4"
}

# set the target
# Every branch aims at the mean slow-corner sink latency of the partitions, which is their
# pin arrival plus the internal latency of their timing view.
set target 0.0
foreach iterm $partition_pins {
  set latency [internal_latency [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] slow max]
  set target [expr {$target + ([lindex [balance_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] slow] 1] + $latency) / 4}]
}
puts [format "Partition sink latency at the slow corner: %.3f ns" $target]

# find the branches
# A branch is a net that a frozen trunk cell drives and that the tree builder has built.
set branches {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
      lappend branches [$iterm getNet]
    }
  }
}
if {[llength $branches] < 2} {
  error "found [llength $branches] branches below the trunk, expected the dispatch gate and the ungated taps"
}

# Return the mean late arrival of a clock over a list of pins at the slow corner.
proc mean_arrival {pins {clock clk_core}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [balance_arrival $pin slow $clock] 1]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put a delay cell in front of a pin, in the same place as the pin's cell.
proc insert_pad {root master} {
  set block [ord::get_db_block]
  set index [incr ::balance_count]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_clock_balance_$index]
  set pad_net [odb::dbNet_create $block clk_balance_$index]
  $pad_net setSigType CLOCK
  set net [$root getNet]
  $root disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  $root connect $pad_net
  $pad setLocation {*}[[$root getInst] getLocation]
  $pad setPlacementStatus PLACED
  return $pad
}

# pad each subtree
# Each load of a branch net roots its own subtree, such as the register and the SRAM
# trees below the dispatch gate, and a subtree that is already late is left alone. Every
# other one first gets a head cell on the branch net, and the estimate is redone, since the
# edits drop the wire parasitics of that net and change its load. Delay cells then go
# between head and root, each the largest that does not overshoot the gap to the target,
# or the smallest when it at least halves the gap. They touch only nets between cells in
# one place, and their shift is read at up to 50 of the subtree's sinks.
set pads {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set balance_count 0
set subtrees {}
set late_roots {}
foreach branch $branches {
  foreach root [$branch getITerms] {
    if {![$root isInputSignal]} continue
    set root_name "[[$root getInst] getName]/[[$root getMTerm] getName]"
    set sinks [balance_sinks $root]
    dict set subtrees "[$branch getName] $root_name" [list $root $sinks]
    if {[mean_arrival $sinks] < $target} {
      insert_pad $root [lindex $pads end]
    } else {
      lappend late_roots $root
    }
  }
}
estimate_parasitics -placement

# Put delay cells between a subtree's head cell and its root until the mean arrival at its
# sinks closes a gap, and return their count and the gap left.
proc pad_subtree {root sinks gap clock} {
  global pads db
  set added 0
  set step [expr {([llength $sinks] + 49) / 50}]
  set probes {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    lappend probes [lindex $sinks $index]
  }
  while {$gap > 0} {
    set before [mean_arrival $probes $clock]
    set pad [insert_pad $root [lindex $pads 0]]
    set chosen ""
    foreach cell $pads {
      $pad swapMaster [$db findMaster $cell]
      set delay [expr {[mean_arrival $probes $clock] - $before}]
      if {$delay <= $gap || ($cell eq [lindex $pads end] && $delay < 2 * $gap)} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      set net [[$pad findITerm A] getNet]
      $root disconnect
      $root connect $net
      set pad_net [[$pad findITerm X] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      break
    }
    set gap [expr {$gap - $delay}]
    incr added
  }
  return [list $added $gap]
}

dict for {name subtree} $subtrees {
  lassign $subtree root sinks
  set root_name [lindex $name 1]
  set added 0
  set gap [expr {$target - [mean_arrival $sinks]}]
  if {[lsearch -exact $late_roots $root] < 0} {
    lassign [pad_subtree $root $sinks $gap clk_core] added gap
    incr added
  }
  puts [format "Subtree at %s: %d sinks, %d delay cells, %+.3f ns from the target" \
    $root_name [llength $sinks] $added [expr {-$gap}]]
}

# speed up late branches
# A branch that is late on its own, such as the dispatch region's deep tree, gets a
# stronger last trunk buffer ahead of its gate or tap, whichever brings the mean of its
# sinks nearest the target. The routed top missed the skew target across clk_core by
# 0.05 ns between the dispatch region and the encoders with the weakest one there.
foreach root $late_roots {
  set head [[[$root getNet] getFirstOutput] getInst]
  set input [$head findITerm CLK]
  if {$input eq "NULL"} {
    set input [$head findITerm A]
  }
  set pad [[[$input getNet] getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$pad getMaster] getName]]} continue
  set sinks ""
  dict for {name subtree} $subtrees {
    if {[lindex $subtree 0] eq $root} {
      set sinks [lindex $subtree 1]
    }
  }
  set step [expr {([llength $sinks] + 49) / 50}]
  set probes {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    lappend probes [lindex $sinks $index]
  }
  set best ""
  $pad setDoNotTouch 0
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    $pad swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $probes] - $target}]
    if {$best eq "" || abs($gap) < abs($best_gap)} {
      set best $cell
      set best_gap $gap
    }
  }
  $pad swapMaster [$db findMaster $best]
  $pad setDoNotTouch 1
  puts [format "Trunk buffer %s of the late branch at %s set to %s, %+.3f ns from the target" \
    [$pad getName] [[$root getInst] getName] $best $best_gap]
}
estimate_parasitics -placement

# pad the acquisition and fabric trees
# In shift clk_scan clocks all three trees through their root muxes. Each of these two
# trees must reach its registers when clk_core reaches its own, or every path between the
# trees misses hold in shift, and their port registers fall outside the window round the
# mean arrival there. The functional mode leaves them free to be early or late. The muxes
# stand at their trees, so clk_scan reaches the acquisition mux at the west end about
# 1.2 ns after the core mux at the centre, and each tree's delay after its mux is short by
# that lag. A clock on the scan pin, for this step alone, measures it. The level's
# allowance covers what routing adds to the core tree beyond the estimate.
proc root_mux {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_mux2_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "$port does not drive a root mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  return [$mux getName]
}
# strengthen clk_scan's way to the muxes
# Placement buffered its long nets with cells as weak as sg13g2_buf_2, whose delay rests
# on the wire estimate, and routing made the lag to the clk_fab mux 0.42 ns shorter than
# estimated. The strongest buffer makes the lag follow the cells, and dont_touch keeps
# repair from sizing them down again.
set scan_nets [list [[[ord::get_db_block] findBTerm clk_scan] getNet]]
while {[llength $scan_nets]} {
  set net [lindex $scan_nets end]
  set scan_nets [lrange $scan_nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst swapMaster [$db findMaster sg13g2_buf_16]
    $inst setDoNotTouch 1
    lappend scan_nets [[$inst findITerm X] getNet]
  }
}
estimate_parasitics -placement

create_clock -name balance_scan -period 40.0 [get_ports clk_scan]
set_propagated_clock [get_clocks balance_scan]
set scan_input [lindex [balance_arrival [root_mux clk_core]/A1 slow balance_scan] 1]
set other_trees {}
set core_offset [expr {$target - [lindex [balance_arrival [root_mux clk_core]/X slow] 1]}]
puts [format "clk_core sinks at the slow corner: %.3f ns after the root mux" $core_offset]
foreach clock {clk_acq clk_fab} {
  set mux_pin [root_mux $clock]/X
  set lag [expr {[lindex [balance_arrival [root_mux $clock]/A1 slow balance_scan] 1] - $scan_input}]
  puts [format "clk_scan reaches the %s mux %.3f ns after the clk_core mux" $clock $lag]
  set mux_net [[[ord::get_db_block] findITerm $mux_pin] getNet]
  foreach root [$mux_net getITerms] {
    if {![$root isInputSignal]} continue
    set root_name "[[$root getInst] getName]/[[$root getMTerm] getName]"
    set sinks [balance_sinks $root]
    set gap [expr {$core_offset - $lag + $::env(SHIFT_TREE_ALLOWANCE) - ([mean_arrival $sinks $clock] - [lindex [balance_arrival $mux_pin slow $clock] 1])}]
    set added 0
    if {$gap > 0} {
      insert_pad $root [lindex $pads end]
      estimate_parasitics -placement
      set gap [expr {$core_offset - $lag + $::env(SHIFT_TREE_ALLOWANCE) - ([mean_arrival $sinks $clock] - [lindex [balance_arrival $mux_pin slow $clock] 1])}]
      lassign [pad_subtree $root $sinks $gap $clock] added gap
      incr added
    }
    lappend other_trees [format "%s tree at %s: %d sinks, %d delay cells, %+.3f ns from the clk_core sinks in shift with the allowance" \
      $clock $root_name [llength $sinks] $added [expr {-$gap}]]
    puts [lindex $other_trees end]
  }
}
delete_clock [get_clocks balance_scan]
global_connect

# Return the frozen driver pins from the block pin down to a pin.
proc trunk_drivers {iterm} {
  set drivers {}
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} break
    set drivers [linsert $drivers 0 $driver]
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] isDoNotTouch]} {
        set next $input
      }
    }
    if {$next eq ""} break
    set iterm $next
  }
  return $drivers
}

# report the regions
# Skew takes the latest late arrival against the earliest early one, less the early and
# late difference at the last trunk pin that every region shares.
estimate_parasitics -placement
set regions {}
set internal {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set pin "$name/[[$iterm getMTerm] getName]"
  dict set regions $name [list $pin]
  foreach scene {slow fast} {
    foreach bound {min max} {
      dict set internal $pin $scene $bound \
        [internal_latency [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $scene $bound]
    }
  }
}
dict for {name subtree} $subtrees {
  dict set regions $name [lindex $subtree 1]
}
set paths {}
foreach iterm $partition_pins {
  lappend paths [trunk_drivers $iterm]
}
foreach branch $branches {
  lappend paths [trunk_drivers [$branch getFirstOutput]]
}
set common ""
foreach driver [lindex $paths 0] {
  set in_all 1
  foreach path $paths {
    if {[lsearch -exact $path $driver] < 0} {
      set in_all 0
    }
  }
  if {!$in_all} break
  set common "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
set report "Clock regions of clk_core\n"
append report "Arrivals of the rising edge at the sinks in ns, with 5% early and late derates and the\n"
append report "partitions' internal latency. Common trunk pin: $common\n"
foreach scene {slow fast} {
  append report [format "\n%-44s %6s %9s %9s %9s %9s\n" "Region ($scene)" Sinks "Early min" "Late max" "Late mean" Spread]
  set earliest ""
  set latest ""
  dict for {region sinks} $regions {
    set early_values {}
    set late_values {}
    foreach sink $sinks {
      lassign [balance_arrival $sink $scene] early late
      if {[dict exists $internal $sink]} {
        set early [expr {$early + [dict get $internal $sink $scene min]}]
        set late [expr {$late + [dict get $internal $sink $scene max]}]
      }
      lappend early_values $early
      lappend late_values $late
    }
    set minimum [tcl::mathfunc::min {*}$early_values]
    set maximum [tcl::mathfunc::max {*}$late_values]
    append report [format "%-44s %6d %9.3f %9.3f %9.3f %9.3f\n" $region [llength $sinks] $minimum $maximum \
      [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}] \
      [expr {$maximum - [tcl::mathfunc::min {*}$late_values]}]]
    set earliest [expr {$earliest eq "" ? $minimum : min($earliest, $minimum)}]
    set latest [expr {$latest eq "" ? $maximum : max($latest, $maximum)}]
  }
  lassign [balance_arrival $common $scene] common_early common_late
  append report [format "Insertion %.3f ns (limit 5.1), skew across clk_core %.3f ns (limit 0.8)\n" \
    $latest [expr {$latest - $earliest - ($common_late - $common_early)}]]
}
append report "\nTrees that shift clocks beside clk_core, at the slow corner\n[join $other_trees \n]\n"
puts $report
file mkdir $::env(BUILD_DIR)/reports
set channel [open $::env(BUILD_DIR)/reports/4_1_clock_balance.rpt w]
puts -nonewline $channel $report
close $channel
