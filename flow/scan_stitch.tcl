# Scan chain stitching

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/3_3_place.odb
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_cells {sg13g2_buf_* sg13g2_inv_*}
set lockup_cell sg13g2_dllrq_1
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_pin

# geometry
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# netlist queries
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  foreach pattern $::buffer_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Follow buffers and inverters back to the port or cell pin that roots the tree.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]/[[$source getMTerm] getName]
    }
    set net [[buffer_input $inst] getNet]
  }
}

proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# nearest-neighbour order
proc bins_of_ring {column row ring} {
  if {$ring == 0} {
    return [list $column,$row]
  }
  set keys {}
  for {set dx -$ring} {$dx <= $ring} {incr dx} {
    lappend keys [expr {$column + $dx}],[expr {$row - $ring}] [expr {$column + $dx}],[expr {$row + $ring}]
  }
  for {set dy [expr {1 - $ring}]} {$dy < $ring} {incr dy} {
    lappend keys [expr {$column - $ring}],[expr {$row + $dy}] [expr {$column + $ring}],[expr {$row + $dy}]
  }
  return $keys
}

proc nearest {candidates point} {
  set best {}
  set best_distance 0
  foreach id $candidates {
    set d [distance $::location($id) $point]
    if {$best eq "" || $d < $best_distance || ($d == $best_distance && $id < $best)} {
      set best $id
      set best_distance $d
    }
  }
  list $best $best_distance
}

# Order flops by repeatedly taking the nearest one left, searching rings of square bins
# around the last flop. Ties go to the lower index, which keeps the order reproducible.
proc tour {ids point} {
  set size [ord::microns_to_dbu 40]
  set bins {}
  set remaining {}
  foreach id $ids {
    lassign $::location($id) x y
    dict lappend bins [expr {$x / $size}],[expr {$y / $size}] $id
    dict set remaining $id 1
  }
  set order {}
  while {[dict size $remaining]} {
    lassign $point x y
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    set candidates {}
    set scanned 0
    for {set ring 0} {1} {incr ring} {
      foreach key [bins_of_ring $column $row $ring] {
        if {[dict exists $bins $key]} {
          lappend candidates {*}[dict get $bins $key]
        }
      }
      if {[llength $candidates] && [lindex [nearest $candidates $point] 1] <= $ring * $size} break
      incr scanned [expr {$ring == 0 ? 1 : 8 * $ring}]
      if {$scanned > [dict size $remaining]} {
        set candidates [dict keys $remaining]
        break
      }
    }
    set best [lindex [nearest $candidates $point] 0]
    lappend order $best
    dict unset remaining $best
    set point $::location($best)
    lassign $point x y
    set key [expr {$x / $size}],[expr {$y / $size}]
    dict set bins $key [lsearch -all -inline -not -exact [dict get $bins $key] $best]
  }
  return $order
}

# synchroniser first stages
proc first_stage {id} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern $::flop_name($id)]} {
      return 1
    }
  }
  return 0
}

# collect scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -index 0 $flops]
set plain {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "flops without scan: [lrange $plain 0 9]"
}

# group flops by clock tree
set trees {}
set roots {}
set id 0
foreach entry $flops {
  lassign $entry flop_name($id) flop($id)
  set location($id) [center [$flop($id) getBBox]]
  set clock [[$flop($id) findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop $flop_name($id) has no clock"
  }
  if {![dict exists $roots $clock]} {
    dict set roots $clock [clock_root $clock]
  }
  set flop_tree($id) [dict get $roots $clock]
  dict lappend trees $flop_tree($id) $id
  incr id
}
set total $id
puts "Scan flops: $total in [dict size $trees] clock trees"
foreach root [lsort [dict keys $trees]] {
  puts "  $root: [llength [dict get $trees $root]]"
}
if {![dict exists $trees $scan_edge_root]} {
  error "no scan flop on the chain edge tree $scan_edge_root"
}

# order the edge tree from the first scan input
set count [llength $scan_chains]
set edge [dict get $trees $scan_edge_root]
if {[llength $edge] < 2 * $count} {
  error "the edge tree $scan_edge_root has [llength $edge] flops for $count chains"
}
set port_location [center [[port [lindex $scan_chains 0 0]] getBBox]]
set edge_order [tour $edge $port_location]

# order the other trees
# Trees are taken along the long side of the die, each from the flop nearest the end of the
# one before, so that a chain cut from the sequence stays within a region.
set die [$block getDieArea]
set axis [expr {[$die dx] >= [$die dy] ? 0 : 1}]
set others {}
foreach root [dict keys $trees] {
  if {$root eq $scan_edge_root} continue
  set sum 0
  foreach id [dict get $trees $root] {
    incr sum [lindex $location($id) $axis]
  }
  lappend others [list $root [expr {$sum / [llength [dict get $trees $root]]}]]
}
set others [lsort -integer -index 1 [lsort -index 0 $others]]
set other_order {}
# start where the head of the first chain ends
set point $location([lindex $edge_order [expr {([llength $edge] / $count + 1) / 2 - 1}]])
foreach entry $others {
  set order [tour [dict get $trees [lindex $entry 0]] $point]
  lappend other_order {*}$order
  set point $location([lindex $order end])
}

# cut the chains
# Every chain gets an equal share of the edge tree, half at each end, and the other trees
# fill it up to an equal length.
set edge_start 0
set other_start 0
set chains {}
for {set c 0} {$c < $count} {incr c} {
  set length [expr {$total / $count + ($c < $total % $count)}]
  set edge_share [expr {[llength $edge] / $count + ($c < [llength $edge] % $count)}]
  set other_share [expr {$length - $edge_share}]
  if {$other_share < 0} {
    error "chain $c cannot be balanced"
  }
  set piece [lrange $edge_order $edge_start [expr {$edge_start + $edge_share - 1}]]
  set middle [lrange $other_order $other_start [expr {$other_start + $other_share - 1}]]
  incr edge_start $edge_share
  incr other_start $other_share
  if {[llength $middle]} {
    set half [expr {($edge_share + 1) / 2}]
    set head [lrange $piece 0 [expr {$half - 1}]]
    set tail [lrange $piece $half end]
  } else {
    set head $piece
    set tail {}
  }
  set chain [concat $head $middle $tail]

  # keep synchroniser first stages off the chain ends
  # The last flop must not be one, and the first is moved off one when the edge flops allow.
  set last [expr {[llength $chain] - 1}]
  set ends [expr {[llength $tail] ? [llength $tail] : [llength $head]}]
  if {[first_stage [lindex $chain $last]]} {
    set swapped 0
    for {set k [expr {$last - 1}]} {$k > $last - $ends} {incr k -1} {
      if {![first_stage [lindex $chain $k]]} {
        set moved [lindex $chain $k]
        lset chain $k [lindex $chain $last]
        lset chain $last $moved
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "chain $c can only end on a synchroniser first stage"
    }
  }
  if {[first_stage [lindex $chain 0]]} {
    for {set k 1} {$k < [llength $head] && $k < $last} {incr k} {
      if {![first_stage [lindex $chain $k]]} {
        set moved [lindex $chain $k]
        lset chain $k [lindex $chain 0]
        lset chain 0 $moved
        break
      }
    }
    if {[first_stage [lindex $chain 0]]} {
      puts "Warning: chain $c begins on the synchroniser first stage $flop_name([lindex $chain 0])"
    }
  }

  # keep synchroniser first stages off the tree changes
  # A lockup latch after a first stage would be a second load on it beside the second
  # stage. Such a stage trades places with an earlier flop of its own tree.
  for {set k 0} {$k < $last} {incr k} {
    set id [lindex $chain $k]
    if {![first_stage $id] || $flop_tree($id) eq $flop_tree([lindex $chain [expr {$k + 1}]])} continue
    set swapped 0
    for {set j [expr {$k - 1}]} {$j >= 0 && $flop_tree([lindex $chain $j]) eq $flop_tree($id)} {incr j -1} {
      if {![first_stage [lindex $chain $j]]} {
        lset chain $k [lindex $chain $j]
        lset chain $j $id
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "chain $c leaves its tree on the synchroniser first stage $flop_name($id)"
    }
  }
  lappend chains $chain
}
if {$edge_start != [llength $edge] || $other_start != [llength $other_order]} {
  error "chains hold $edge_start + $other_start of [llength $edge] + [llength $other_order] flops"
}

# stitch the chains
# A lockup latch, transparent while the launching clock is low, sits between two trees. It
# holds the launched bit for half a cycle, so the capturing tree may clock up to half a
# period later without losing it.
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster $tie_cell]
set latches {}
foreach chain $chains pair $scan_chains {
  lassign $pair in out
  set c [regsub -all {[^0-9]} $in {}]
  set bterm [port $in]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in]
    $bterm connect $net
  }
  set previous {}
  set number 0
  foreach id $chain {
    if {$previous ne "" && $flop_tree($previous) ne $flop_tree($id)} {
      incr number
      set latch_name scan_lockup_${c}_$number
      if {[$block findInst $latch_name] ne "NULL"} {
        error "$latch_name exists already, the chains are stitched"
      }
      lassign [$flop($previous) getLocation] x y
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master ${latch_name}_tie]
      set tie_net [odb::dbNet_create $block ${latch_name}_high]
      set latch_net [odb::dbNet_create $block ${latch_name}_output]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$flop($previous) findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend latches [list $latch_name $flop_name($previous) $flop_tree($previous) $flop_name($id) $flop_tree($id)]
      set net $latch_net
    }
    set data [$flop($id) findITerm SCD]
    $data disconnect
    $data connect $net
    set net [[$flop($id) findITerm Q] getNet]
    set previous $id
  }

  # drive the scan output from the last flop
  set bterm [port $out]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set source [driver $old]
    if {$loads == 0 && $source ne "NULL" && [[[$source getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $old
    }
  }
  puts "Stitched $in to $out: [llength $chain] flops, $number lockup latches"
}

# repair the long scan nets
# A chain that crosses the strip hangs millimetres of wire on a functional flop output, so
# the new nets are buffered here rather than left to load functional paths. Case analysis
# is released as in the resize stage.
foreach port [all_inputs] {
  unset_case_analysis $port
}
estimate_parasitics -placement
repair_design

# legalize the new cells
detailed_placement {*}[displacement_limit]
check_placement -verbose
global_connect

# trace every chain back from its output
# The walk follows the netlist alone, so it also proves that each flop is on one chain.
set seen {}
set lines {}
set order_lines {}
foreach pair $scan_chains {
  lassign $pair in out
  set net [[port $out] getNet]
  set elements {}
  set flop_count 0
  set latch_count 0
  while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $in] < 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "chain $in: net [$net getName] has no driver"
    }
    set cell [$source getInst]
    if {[$cell findITerm SCD] ne "NULL"} {
      if {[dict exists $seen [$cell getName]]} {
        error "chain $in: [$cell getName] is met twice"
      }
      dict set seen [$cell getName] 1
      incr flop_count
      set net [[$cell findITerm SCD] getNet]
    } elseif {[[$cell getMaster] getName] eq $lockup_cell} {
      incr latch_count
      set net [[$cell findITerm D] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[buffer_input $cell] getNet]
    } else {
      error "chain $in: unexpected cell [$cell getName] on the scan path"
    }
    if {$net eq "NULL"} {
      error "chain $in: [$cell getName] has an open scan input"
    }
    set elements [linsert $elements 0 $cell]
  }

  # measure the wire along the chain
  set point [center [[port $in] getBBox]]
  set wire 0
  set longest 0
  foreach cell $elements {
    set next [center [$cell getBBox]]
    set hop [distance $point $next]
    incr wire $hop
    set longest [expr {max($longest, $hop)}]
    set point $next
  }
  set hop [distance $point [center [[port $out] getBBox]]]
  incr wire $hop
  set longest [expr {max($longest, $hop)}]
  lappend lines [format "chain %s %s flops %d latches %d wire_um %.0f longest_hop_um %.0f" $in $out \
    $flop_count $latch_count [ord::dbu_to_microns $wire] [ord::dbu_to_microns $longest]]
  lappend order_lines "" "order $in"
  foreach cell $elements {
    if {![is_buffer $cell]} {
      lappend order_lines "  [$cell getName]"
    }
  }
}
if {[dict size $seen] != $total} {
  error "chains hold [dict size $seen] of $total scan flops"
}

# write the chain report
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/3_4_scan_chains.rpt w]
puts $report "Scan chains of $::env(DESIGN_NAME)"
puts $report ""
foreach line $lines {
  puts $line
  puts $report $line
}
puts $report ""
foreach latch $latches {
  lassign $latch latch_name from from_tree to to_tree
  set cell [$block findInst $latch_name]
  lassign [$cell getLocation] x y
  set line [format "lockup %s at %.1f %.1f clocked by %s, from %s to %s (%s)" $latch_name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $from_tree $from $to $to_tree]
  puts $line
  puts $report $line
}
puts $report [join $order_lines "\n"]
close $report

write_db $::env(BUILD_DIR)/3_4_stitch.odb
