# Core clock trunk

set block [ord::get_db_block]
set db [ord::get_db]

# Find the row that holds a point, and the nearest one to it.
proc row_at {x y} {
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row reaches x [ord::dbu_to_microns $x]"
  }
  return $best
}

# Place a cell centred on a point, snapped to the sites of the nearest row.
proc place_centred {inst x y} {
  set row [row_at $x $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set left [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / $site) * $site}]
  set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

# Add a buffer between two nets.
proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_centred $inst $x $y
  return $inst
}

# Return the centre of a pin.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# find the root mux
puts "Finding the clk_core root"
set port_loads [[[$block findBTerm clk_core] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clk_core drives [llength $port_loads] pins, expected the root mux alone"
}
set mux [[lindex $port_loads 0] getInst]
if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
  error "clk_core drives [$mux getName], which is not a mux"
}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
if {[$block findInst u_trunk_center] ne "NULL"} {
  error "the trunk is built already"
}
puts "Root mux [$mux getName] drives [$root_net getName]"

# sort the root's loads
# Each gate that drives a partition's clock pin alone is a partition tap, the one that
# does not is the dispatch gate, and every other load joins the ungated branch.
set gate_cell sg13g2_slgcp_1
set partition_taps {}
set dispatch_gate ""
set ungated_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $gate_cell} {
    lappend ungated_loads $iterm
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set partition_pins {}
  foreach load [$gate_net getITerms] {
    if {[string match $::env(PARTITION_PATTERN) [[$load getInst] getName]]} {
      lappend partition_pins $load
    }
  }
  if {[llength $partition_pins] == 0} {
    if {$dispatch_gate ne ""} {
      error "both [$dispatch_gate getName] and [$inst getName] clock no partition"
    }
    set dispatch_gate $inst
  } elseif {[llength $partition_pins] == 1 && [$gate_net getITermCount] == 2} {
    set pin [lindex $partition_pins 0]
    lappend partition_taps [list [lindex [pin_centre $pin] 0] $inst $pin]
  } else {
    error "[$inst getName] drives more than one partition clock pin"
  }
}
if {[llength $partition_taps] != 4 || $dispatch_gate eq ""} {
  error "found [llength $partition_taps] partition gates and [expr {$dispatch_gate ne ""}] dispatch gate, expected 4 and 1"
}
set partition_taps [lsort -integer -index 0 $partition_taps]
foreach tap $partition_taps {
  lassign $tap x gate pin
  puts [format "Partition gate %s drives %s/%s at x %.2f um" [$gate getName] [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [ord::dbu_to_microns $x]]
}
puts "Dispatch gate [$dispatch_gate getName] drives [[[$dispatch_gate findITerm GCLK] getNet] getName]"
puts "Ungated branch: [llength $ungated_loads] clock pins"

# lay out the H-tree
# The centre and the two branch points sit midway between the taps they feed. Each arm from
# the centre has a repeater at its middle, which keeps every driven span at half the
# partition pitch.
set tap_x [lmap tap $partition_taps {lindex $tap 0}]
set pin_y [lindex [pin_centre [lindex $partition_taps 0 2]] 1]
set west [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set center [expr {($west + $east) / 2}]
set lengths {}
foreach x $tap_x {
  set branch [expr {$x < $center ? $west : $east}]
  lappend lengths [expr {abs($center - $branch) + abs($branch - $x)}]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > [ord::microns_to_dbu 2.0]} {
  error [format "partition taps are not evenly spaced, trunk lengths differ by %.2f um" [ord::dbu_to_microns $spread]]
}
puts [format "H-tree centre at x %.2f um, branch points at %.2f and %.2f um, %.2f um of trunk to each partition tap" \
  [ord::dbu_to_microns $center] [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] \
  [ord::dbu_to_microns [lindex $lengths 0]]]

# choose the rows
# Each partition's gate and pin driver stand side by side in the row next to its pin, and
# the trunk buffers two rows higher, since a repeater shares x with the gate above the
# inner partitions.
set gate_row [row_at [lindex $tap_x 0] $pin_y]
set gate_y [[$gate_row getBBox] yMin]
set row_height [[$gate_row getSite] getHeight]
set trunk_y [expr {$gate_y + 2 * $row_height + $row_height / 2}]

# Return the mean position of the cells of some pins.
proc load_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# find the dispatch centre
set dispatch_loads {}
foreach iterm [[[$dispatch_gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend dispatch_loads $iterm
  }
}
lassign [load_centre $dispatch_loads] dispatch_x dispatch_y
puts [format "Dispatch region centre (%.2f, %.2f) um over %d clock pins" \
  [ord::dbu_to_microns $dispatch_x] [ord::dbu_to_microns $dispatch_y] [llength $dispatch_loads]]

# group the dispatch pins
# The dispatch region spans the strip, so each pin joins the group of its nearest partition
# tap, and each group gets a tap of its own on an H-tree behind the gate. One tree over the
# whole strip hung a leaf 3 mm from its parent, and the west FIFO bank's read clock came
# 0.9 ns late after routing.
set dispatch_groups [lrepeat [llength $partition_taps] {}]
foreach iterm $dispatch_loads {
  set x [lindex [pin_centre $iterm] 0]
  set nearest 0
  for {set index 1} {$index < [llength $partition_taps]} {incr index} {
    if {abs($x - [lindex $partition_taps $index 0]) < abs($x - [lindex $partition_taps $nearest 0])} {
      set nearest $index
    }
  }
  lset dispatch_groups $nearest [linsert [lindex $dispatch_groups $nearest] end $iterm]
}
set dispatch_centres {}
foreach group $dispatch_groups {
  if {![llength $group]} {
    error "a partition tap has no dispatch clock pins nearest to it"
  }
  lassign [load_centre $group] x y
  lappend dispatch_centres $x
  puts [format "Dispatch group of %d clock pins, centre (%.2f, %.2f) um" [llength $group] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set dispatch_west [expr {([lindex $dispatch_centres 0] + [lindex $dispatch_centres 1]) / 2}]
set dispatch_east [expr {([lindex $dispatch_centres 2] + [lindex $dispatch_centres 3]) / 2}]
set dispatch_x [expr {($dispatch_west + $dispatch_east) / 2}]

# group the ungated pins
# A group spans at most half the partition pitch along the strip, and the next pin starts a
# new group with a tap of its own. One tree over pins 2.7 mm apart ran a 1.1 mm leaf wire
# to a gate enable flop, whose clock pin then missed the slew limit.
set span [expr {abs($center - $west) / 2}]
set ungated_groups {}
set group {}
set start ""
foreach entry [lsort -integer -index 0 [lmap iterm $ungated_loads {list [lindex [pin_centre $iterm] 0] $iterm}]] {
  lassign $entry x iterm
  if {$start ne "" && $x - $start > $span} {
    lappend ungated_groups $group
    set group {}
    set start ""
  }
  if {$start eq ""} {
    set start $x
  }
  lappend group $iterm
}
lappend ungated_groups $group
foreach group $ungated_groups {
  lassign [load_centre $group] x y
  puts [format "Ungated group of %d clock pins, centre (%.2f, %.2f) um" [llength $group] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# build the trunk
# Every tap sits behind the mux, a centre buffer and two more stages. One centre buffer
# feeds the H-tree alone, so that no other load shares its arms, and the partition gates
# hang in pairs from its branch buffers. The other feeds the dispatch gate through a pair
# of buffers and each ungated tap through a side buffer and a chain of its own.
puts "Building the trunk"
set trunk_cell sg13g2_buf_16
set partition_driver sg13g2_buf_8
set trunk_nets [list $root_net]
set trunk_insts [list $mux]
proc trunk_net {name} {
  lappend ::trunk_nets [odb::dbNet_create [ord::get_db_block] $name]
  return [lindex $::trunk_nets end]
}
proc trunk_buffer {name input output x y} {
  lappend ::trunk_insts [add_buffer $name $::trunk_cell $input $output $x $y]
  return [lindex $::trunk_insts end]
}

foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set center_net [trunk_net clk_trunk_center]
trunk_buffer u_trunk_center $root_net $center_net $center $trunk_y
set local_net [trunk_net clk_trunk_local]
trunk_buffer u_trunk_local $root_net $local_net $center [expr {$trunk_y + 2 * $row_height}]

foreach side {west east} {
  set branch [set $side]
  set half_net [trunk_net clk_trunk_${side}_1]
  set branch_net [trunk_net clk_trunk_${side}_2]
  trunk_buffer u_trunk_${side}_1 $center_net $half_net [expr {($center + $branch) / 2}] $trunk_y
  trunk_buffer u_trunk_${side}_2 $half_net $branch_net $branch $trunk_y
  foreach tap $partition_taps {
    lassign $tap x gate pin
    if {($x < $center) == ($side eq "west")} {
      [$gate findITerm CLK] connect $branch_net
      lappend trunk_insts $gate

      # drive the partition pin through a buffer
      # The partition's clock input carries about 70 fF of its own wire to the root of its
      # tree. Driven by the gate alone, the pin saw a 0.48 ns edge, and the partition's
      # timing model, written for a sharp edge at the pin, read its outputs 0.18 ns early.
      set pin_net [$pin getNet]
      set gated_net [trunk_net clk_trunk_[string range [[$pin getInst] getName] 2 end]]
      [$gate findITerm GCLK] connect $gated_net
      lappend trunk_nets $pin_net
      set driver [add_buffer u_trunk_[string range [[$pin getInst] getName] 2 end] \
        $partition_driver $gated_net $pin_net $x [expr {$gate_y + $row_height / 2}]]
      lappend trunk_insts $driver

      # place the gate against the driver
      # Both stand in the row by the pin and stay FIRM through the legalization below, so
      # that every partition gets the same short wire from gate to driver. Left to the
      # legalizer, the gate of u_grid2 ended a row away from its driver and its pin took the
      # clock 0.1 ns after the west ones.
      set driver_box [$driver getBBox]
      $gate setOrient [$driver getOrient]
      $gate setLocation [expr {[$driver_box xMin] - [[$gate getMaster] getWidth]}] [$driver_box yMin]
      $gate setPlacementStatus FIRM
      $driver setPlacementStatus FIRM
    }
  }
}

set dispatch_1 [trunk_net clk_trunk_dispatch_1]
set dispatch_2 [trunk_net clk_trunk_dispatch_2]
trunk_buffer u_trunk_dispatch_1 $local_net $dispatch_1 [expr {($center + $dispatch_x) / 2}] $trunk_y
set dispatch_pad [trunk_buffer u_trunk_dispatch_2 $dispatch_1 $dispatch_2 $dispatch_x $trunk_y]
[$dispatch_gate findITerm CLK] connect $dispatch_2
place_centred $dispatch_gate $dispatch_x $dispatch_y
lappend trunk_insts $dispatch_gate

# build the dispatch H-tree
# The gate drives a root buffer beside it, two arms to branch points midway between the
# group centres, and a tap at the centre of each group.
set gate_net [[$dispatch_gate findITerm GCLK] getNet]
foreach iterm $dispatch_loads {
  $iterm disconnect
}
lappend trunk_nets $gate_net
set dispatch_root [trunk_net clk_dispatch_root]
trunk_buffer u_dispatch_root $gate_net $dispatch_root $dispatch_x $dispatch_y
set dispatch_taps {}
foreach side {west east} indices {{0 1} {2 3}} {
  set branch [set dispatch_$side]
  set half_net [trunk_net clk_dispatch_${side}_1]
  set branch_net [trunk_net clk_dispatch_${side}_2]
  trunk_buffer u_dispatch_${side}_1 $dispatch_root $half_net [expr {($dispatch_x + $branch) / 2}] $dispatch_y
  trunk_buffer u_dispatch_${side}_2 $half_net $branch_net $branch $dispatch_y
  foreach index $indices {
    set group [lindex $dispatch_groups $index]
    lassign [load_centre $group] x y
    set group_net [odb::dbNet_create $block clk_dispatch_$index]
    lappend dispatch_taps [trunk_buffer u_dispatch_tap_$index $branch_net $group_net $x $y]
    foreach iterm $group {
      $iterm connect $group_net
    }
  }
}

# A group far along the strip gets a buffer every 1,000 um on its way, because the tree
# builder's repair stops on a longer trunk wire, which it may not buffer.
set pads [list $dispatch_pad [$dispatch_gate findITerm CLK]]
set ungated_taps {}
# The chains leave the local buffer through a side buffer for each side of the centre, so
# that the local net stays under the fanout limit with its diodes. A side buffer feeds at
# most three chains, whose inputs take a diode each.
set trunk_span [ord::microns_to_dbu 1000]
array set side_net {}
array set side_count {}
foreach group $ungated_groups {
  set index [llength $ungated_taps]
  lassign [load_centre $group] x y
  set side [expr {$x < $center ? "west" : "east"}]
  if {![info exists side_net($side)] || [$side_net($side) getITermCount] > 3} {
    set side_count($side) [expr {[info exists side_count($side)] ? $side_count($side) + 1 : 1}]
    set suffix [expr {$side_count($side) > 1 ? "_$side_count($side)" : ""}]
    set side_net($side) [trunk_net clk_trunk_ungated_$side$suffix]
    trunk_buffer u_trunk_ungated_$side$suffix $local_net $side_net($side) $center \
      [expr {$trunk_y + ($side eq "west" ? 4 : 6) * $row_height + 4 * ($side_count($side) - 1) * $row_height}]
  }
  set stages [expr {max(2, int(ceil(double(abs($x - $center)) / $trunk_span)))}]
  set input $side_net($side)
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set output [trunk_net clk_trunk_ungated_${index}_$stage]
    set pad [trunk_buffer u_trunk_ungated_${index}_$stage $input $output \
      [expr {$center + ($x - $center) * $stage / $stages}] $trunk_y]
    set input $output
  }
  set group_net [odb::dbNet_create $block clk_core_ungated_$index]
  set tap [trunk_buffer u_trunk_ungated_${index}_tap $input $group_net $x $y]
  foreach iterm $group {
    $iterm connect $group_net
  }
  lappend pads $pad [$tap findITerm A]
  lappend ungated_taps $tap
}

# protect the trunk inputs
# A long wide trunk wire breaks the antenna ratio at the gate it ends on. A diode beside
# every trunk load lets the router leave the trunk alone, since its nets are untouchable
# by the antenna repair that follows.
set diode [$db findMaster sg13g2_antennanp]
set diode_count 0
foreach net [lrange $trunk_nets 1 end] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [odb::dbInst_create $block $diode trunk_diode_$diode_count]
    [$inst findITerm A] connect $net
    lassign [pin_centre $iterm] x y
    place_centred $inst $x $y
    incr diode_count
  }
}
puts "Trunk diodes: $diode_count"

global_connect

# check fanout
foreach net $trunk_nets {
  set loads [expr {[$net getITermCount] - 1}]
  if {$loads > 8} {
    error "[$net getName] drives $loads pins, above the fanout limit of 8"
  }
}

# set the trunk rule
# The trunk runs on Metal5 at four times the minimum width with double spacing. Its drops
# to the cell pins keep the layers' own rules, because the detailed router left two trunk
# nets open at small Metal1 clock pins when the drops on Metal4 were twice as wide.
set trunk_layer Metal5
set trunk_width 0.8
set widths {}
set spacings {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set width [ord::dbu_to_microns [$layer getWidth]]
  set spacing [ord::dbu_to_microns [$layer getSpacing]]
  if {[$layer getName] eq $trunk_layer} {
    set width $trunk_width
    set spacing [expr {2 * $spacing}]
  }
  lappend widths [$layer getName] $width
  lappend spacings [$layer getName] $spacing
}
create_ndr -name clk_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
  $net setSigType CLOCK
}

# Keep clock nets that drive no register on Metal4 and Metal5. The global router holds
# every such net, the trunk and the upper levels of the trees below it, to this range.
set_routing_layers -clock Metal4-$trunk_layer

# estimate the trunk wire
# The platform's Metal5 resistance is scaled to the wider wire. Its capacitance per micron
# is kept, since the area part that the extra width adds is about 5% of it.
set layer [[$db getTech] findLayer $trunk_layer]
set default_width [ord::dbu_to_microns [$layer getWidth]]
set trunk_resistance [expr {[$layer getResistance] / $trunk_width / 1000.0}]
set trunk_capacitance [expr {[$layer getCapacitance] * $default_width + 2 * [$layer getEdgeCapacitance]}]
set_propagated_clock [all_clocks]
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance
estimate_parasitics -placement

# Return the name of a pin.
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Return the early and late arrival of the rising clk_core edge at a pin.
proc arrival {iterm scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [pin_name $iterm]]
  if {![regexp {\(clk_core \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "no clk_core arrival at [pin_name $iterm] in the $scene corner: $text"
  }
  return [list $early $late]
}

# Return the late rising slew at a pin.
proc slew {iterm scene} {
  with_output_to_variable text [list report_slews -scene $scene -digits 4 [pin_name $iterm]]
  if {![regexp {\^ [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
    error "no slew at [pin_name $iterm] in the $scene corner: $text"
  }
  return $late
}

# pad the short taps
# The dispatch and ungated paths from the centre differ in length from the partition arms.
# Their second buffer steps from the strongest buffer through the delay cells until its tap
# passes the mean slow-corner arrival of the partition gates, and the nearer of the last two
# stays. A swap drops the wire parasitics of the cell's nets, so each one is estimated again.
set target 0.0
foreach tap $partition_taps {
  set target [expr {$target + [lindex [arrival [[lindex $tap 1] findITerm CLK] slow] 1] / 4}]
}
foreach {pad tap_pin} $pads {
  set best ""
  foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
                sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    $pad swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set difference [expr {[lindex [arrival $tap_pin slow] 1] - $target}]
    if {$best eq "" || abs($difference) < abs($best_difference)} {
      set best $cell
      set best_difference $difference
    }
    if {$difference > 0} break
  }
  $pad swapMaster [$db findMaster $best]
  puts [format "Padded %s with %s, %+.3f ns from the partition gates" [$pad getName] $best $best_difference]
}

# legalize
detailed_placement {*}[displacement_limit]
check_placement -verbose

# freeze the trunk
# FIRM keeps the cells where they are through later legalization, and dont_touch keeps
# repair and tree synthesis off the cells and nets.
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# Return the driver pins from the root mux down to a pin, and the trunk length on the way.
proc trunk_path {iterm} {
  set drivers {}
  set length 0
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    lassign [pin_centre $iterm] x y
    lassign [pin_centre $driver] driver_x driver_y
    set length [expr {$length + abs($x - $driver_x) + abs($y - $driver_y)}]
    set drivers [linsert $drivers 0 $driver]
    if {[$driver getInst] eq $::mux} break
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [lsearch -exact $::trunk_nets [$input getNet]] >= 0} {
        set iterm $input
      }
    }
  }
  return [list $drivers [ord::dbu_to_microns $length]]
}

# list the taps
set taps {}
foreach tap $partition_taps {
  lassign $tap x gate pin
  lappend taps [list [[$pin getInst] getName] [$gate findITerm CLK] $pin]
}
lappend taps [list dispatch [$dispatch_gate findITerm CLK] ""]
foreach tap $dispatch_taps {
  lappend taps [list [string map {u_ "" tap_ ""} [$tap getName]] [$tap findITerm A] ""]
}
foreach tap $ungated_taps {
  lappend taps [list [regsub {^u_trunk_(ungated_[0-9]+)_tap$} [$tap getName] {\1}] [$tap findITerm A] ""]
}

# Report the arrivals at every tap under the wire estimate in use, and return the largest
# skew among the partition pins at the slow corner.
proc report_taps {title} {
  global taps
  set lines [list "" $title ""]
  lappend lines [format "%-10s %6s %10s %7s %9s %9s %9s %9s %9s" Tap Stages "Trunk um" Corner \
    "In early" "In late" "Pin early" "Pin late" "Pin slew"]
  foreach tap $taps {
    lassign $tap name input pin
    lassign [trunk_path $input] drivers length
    foreach scene {slow fast} {
      lassign [arrival $input $scene] input_early input_late
      set row [format "%-10s %6d %10.1f %7s %9.3f %9.3f" $name [llength $drivers] $length $scene \
        $input_early $input_late]
      if {$pin ne ""} {
        lassign [arrival $pin $scene] pin_early pin_late
        append row [format " %9.3f %9.3f %9.3f" $pin_early $pin_late [slew $pin $scene]]
      }
      lappend lines $row
    }
  }
  lappend lines ""
  foreach scene {slow fast} {
    set skew 0.0
    set lates {}
    foreach first $taps {
      set first_pin [lindex $first 2]
      if {$first_pin eq ""} continue
      set first_path [lindex [trunk_path $first_pin] 0]
      lappend lates [lindex [arrival $first_pin $scene] 1]
      foreach second $taps {
        set second_pin [lindex $second 2]
        if {$second_pin eq "" || $second_pin eq $first_pin} continue
        set second_path [lindex [trunk_path $second_pin] 0]
        set common ""
        foreach a $first_path b $second_path {
          if {$a ne $b} break
          set common $a
        }
        lassign [arrival $common $scene] common_early common_late
        set pair [expr {([lindex [arrival $first_pin $scene] 1] - $common_late)
                        - ([lindex [arrival $second_pin $scene] 0] - $common_early)}]
        set skew [expr {max($skew, $pair)}]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    lappend lines [format "Partition pins at %s: late arrivals spread %.3f ns, skew with OCV %.3f ns" \
      $scene $spread $skew]
    if {$scene eq "slow"} {
      set slow_skew $skew
    }
  }
  set text [join $lines "\n"]
  puts $text
  append ::report $text "\n"
  return $slow_skew
}

# report the taps
# The first estimate takes the trunk on its own wide Metal5, the second the platform's
# clock wire, as the flow estimates clock nets until routing.
estimate_parasitics -placement
set report "Clock trunk of clk_core\n"
append report "Arrivals of the rising edge from the block pin in ns, with 5% early and late derates.\n"
append report "Stages count the cells from the root mux to the tap input.\n"
set skew [report_taps [format "Trunk on %s %.2f um wide (%.4f ohm/um, %.4f fF/um)" \
  $trunk_layer $trunk_width [expr {$trunk_resistance * 1000}] [expr {$trunk_capacitance * 1000}]]]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set platform_skew [report_taps "Trunk on the platform's clock wire estimate"]

# list the trunk cells
append report [format "\n%-24s %-22s %10s %10s\n" Cell Master "x um" "y um"]
foreach inst $trunk_insts {
  lassign [$inst getLocation] x y
  append report [format "%-24s %-22s %10.2f %10.2f\n" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# check the trunk nets against the Liberty limits
set violations {}
foreach net $trunk_nets {
  with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout \
    -violators -net [$net getName]]
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend violations "[$net getName]: [string trim $line]"
    }
  }
}
if {[llength $violations]} {
  append report "\nTrunk nets beyond the Liberty limits:\n[join $violations "\n"]\n"
}

set limit 0.25
append report [format "\nLimit on the skew among partition pins at the slow corner: %.2f ns\n" $limit]
file mkdir $::env(BUILD_DIR)/reports
set channel [open $::env(BUILD_DIR)/reports/4_1_trunk_latency.rpt w]
puts -nonewline $channel $report
close $channel
if {[llength $violations]} {
  error "[llength $violations] trunk pins beyond the Liberty limits, see the report"
}
# Only the Metal5 estimate is held to the limit, since the trunk routes there under its
# own rule. The thin wire of the platform's estimate magnifies small differences in length.
if {$skew > $limit} {
  error [format "partition pin skew %.3f ns on Metal5 (%.3f ns on the platform estimate), above %.2f ns" \
    $skew $platform_skew $limit]
}
puts [format "Partition pin skew %.3f ns on Metal5, %.3f ns on the platform estimate, limit %.2f ns" \
  $skew $platform_skew $limit]
