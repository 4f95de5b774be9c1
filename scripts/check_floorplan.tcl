# Floorplan and scan target check

set failures 0
proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
puts "Checking $level in $::env(CHECK_DATABASE)"

# targets of each level
# Pins on the north and south edges use the vertical layers, those on the west edge the horizontal.
set targets {
  puli_grid {
    utilization 56
    corridor 90
    keepout 20
    signal_top Metal4
    vertical {Metal2 Metal4}
    horizontal {}
    sides {north *}
  }
  puli_csa {
    channel 20
    keepout 10
    signal_top Metal5
    vertical {Metal2 Metal4}
    horizontal {Metal3}
    sides {
      west {rec_* fire_* clk_acq rst_acq_n}
      north {drain_* ahb_* clk_core clk_fab clk_scan rst_core_n rst_fab_n test_mode scan_*}
      south {enc_*}
    }
  }
}
set target [dict get $targets $level]

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization at the floorplan
# Standard cells and macros over the core, after scan replacement and before placement.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DATABASE)
set used 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "puli_grid"} {
  set goal [dict get $target utilization]
  judge utilization [expr {abs($utilization - $goal) <= 1.0}] \
    [format "%.2f%% at the floorplan, target %s%% +-1" $utilization $goal]
} else {
  puts [format "INFO utilization: %.2f%% at the floorplan" $utilization]
}

# outline and aspect
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "INFO outline: %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
if {$level eq "puli_grid"} {
  judge aspect [expr {$aspect <= 2.0}] [format "%.2f, at most 2" $aspect]
}

# macros inside the die, on the grid and apart
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set ongrid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  judge macro/[$inst getName] [expr {$inside && $ongrid && [$inst isFixed]}] \
    "at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], inside $inside, on grid $ongrid, [$inst getPlacementStatus]"
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    set other_box [$other getBBox]
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                       && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    if {$overlap} {
      judge overlap 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# keep-outs
# No row and no standard cell lies within the halo of a macro.
set keepout [dict get $target keepout]
set halo [ord::microns_to_dbu $keepout]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell_box xMax]
        && [$cell_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell_box yMax]} {
      incr intruders
    }
  }
}
judge keep-outs [expr {$intruders == 0}] "$intruders rows or cells within $keepout um of a macro"

# macro orientation and place
if {$level eq "puli_grid"} {
  # gate A north upright, gate B south mirrored, even banks west
  foreach pattern $::env(BANK_PATTERNS) side {west east west east} edge {north north south south} {
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      set west [expr {[$box xMin] == [$die xMin]}]
      set north [expr {[$box yMax] == [$die yMax]}]
      set orient [expr {$edge eq "north" ? "R0" : "MX"}]
      judge bank/[$inst getName] \
        [expr {[$inst getOrient] eq $orient && $west == ($side eq "west") && $north == ($edge eq "north")}] \
        "[$inst getOrient] at the [expr {$north ? "north" : "south"}] [expr {$west ? "west" : "east"}] corner, wanted $orient $edge $side"
    }
  }
} else {
  # partitions upright in a row, west to east, with even channels
  set partitions [lsort -dictionary [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] {^u_grid\d$}]]
  judge partitions [expr {$partitions eq {u_grid0 u_grid1 u_grid2 u_grid3}}] "found $partitions"
  set previous ""
  foreach name $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    judge orientation/$name [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set channel [dict get $target channel]
      judge channel/$name [expr {abs($gap - $channel) < 0.5 && [$box yMin] == [[$previous getBBox] yMin]}] \
        "$gap um west of it, target $channel"
    }
    set previous $inst
  }

  # record FIFO banks upright at the north edge, west of the partitions' middle
  foreach inst $macros {
    if {[string match u_grid* [$inst getName]]} continue
    set box [$inst getBBox]
    judge fifo/[$inst getName] [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$die yMax]
                                       && [$box xMax] < [$die xMax] / 2}] \
      "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
  }
}

# pin sides and layers
set corridor_west [um [$die xMin]]
set corridor_east [um [$die xMax]]
if {$level eq "puli_grid"} {
  # every pin in the corridor between the two north banks
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] != [$die yMax]} continue
    if {[$box xMin] == [$die xMin]} {
      set corridor_west [um [$box xMax]]
    } else {
      set corridor_east [um [$box xMin]]
    }
  }
  set corridor [expr {$corridor_east - $corridor_west}]
  set goal [dict get $target corridor]
  judge corridor [expr {abs($corridor - $goal) < 1.0}] \
    [format "%.2f um between the north banks, target %s" $corridor $goal]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side eq ""} {
        set side $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south"
                    : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      set layers [dict get $target [expr {$at in {north south} ? "vertical" : "horizontal"}]]
      set ok [expr {$at eq $side && $layer in $layers
                    && [um [$box xMin]] >= $corridor_west && [um [$box xMax]] <= $corridor_east}]
      if {!$ok} {
        lappend misplaced "$name ($at, $layer)"
      }
    }
  }
}
judge pins [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 9]"

# routing layers
# Signals stay at or below the level's top signal layer, and the TopMetal layers carry power only.
set signal_top [dict get $target signal_top]
set top_layer [[[ord::get_db] getTech] findLayer $signal_top]
judge routing-layer [expr {$::env(MAX_ROUTING_LAYER) eq $signal_top}] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), target $signal_top"

# count routed signal segments above the top signal layer
# The database gives no wire shapes to Tcl, so a routed level is read back from a DEF of
# its signal nets. A placed level has no wires and writes none.
set above {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
    lappend above [$layer getName]
  }
}
set high 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set def [file join [file dirname $::env(CHECK_DATABASE)] check_floorplan_nets.def]
  write_def $def
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
      set inside 1
    } elseif {[regexp {^END NETS} $line]} {
      set inside 0
    } elseif {$inside} {
      foreach layer $above {
        if {[regexp "(ROUTED|NEW)\\s+$layer\\s" $line]} {
          incr high
        }
      }
    }
  }
  close $channel
  file delete $def
}
judge signal-wires [expr {$high == 0}] "$high signal segments above $signal_top"

# scan flops
# Every flop is a scan flop whose scan enable is connected.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    incr scan
  }
}
judge scan-flops [expr {[llength $plain] == 0 && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain or unconnected [lrange $plain 0 4]"

puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
