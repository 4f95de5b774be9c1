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
# Written DEF files go to the checks' folder, or else to the level's build folder.
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : [file dirname $::env(FLOORPLAN_DATABASE)]}]
file mkdir $out_dir
if {$routed} {
  set def [file join $out_dir ${level}_routed.def]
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

# units of the top strip
# Every cell that the floorplan gave a unit is held to the span of that unit's boxes,
# from their west to their east edge, since the strip orders its units west to east.
# The boxes are no fences, and the placer spreads a unit over its borders into its
# neighbours. A cell counts as held within 250 um of its span, about one strip height
# (249.5 um), which in release 1.0 held all but one of the drain merge's 12,972 cells.
# Every cell of the encoder synchronisers and fire output flops and of the FIFO's flush
# marks must be held, since the flow moves them into their areas, and at least 90% of the
# record FIFO, which stands
# under its banks, leaving room for cells pulled towards the units that they feed. The
# legalizer moves 99.9% of the cells less than 22 um, but it threw one encoder cell
# 1,070 um, which the full hold catches. The other areas only order the pins, because
# the timing-driven placer moves those units with the data flow, so they are reported
# and not judged.
set unit_margin 250.0
set held_units {pins 100 marks 100 record 90}

# Return the setting of the environment, or its default.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Read the cells, ports and connections of a DEF into global arrays: def_cells (master,
# x and y in um, orientation), def_ports (x and y in um, direction), def_nets (terminals),
# def_terminal (the net of each terminal) and def_wire (routed length of each net in um).
# A terminal is a cell and pin, or PIN and a port. Return the number of statements that
# do not parse.
proc read_def {file} {
  global def_cells def_ports def_nets def_terminal def_wire
  foreach table {def_cells def_ports def_nets def_terminal def_wire} {
    array unset $table
  }
  set scale 0
  set section ""
  set statement ""
  set routing 0
  set wire 0
  set bad 0
  set number {(-?\d+)}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> scale
      regexp {^(COMPONENTS|PINS|NETS) \d+ ;$} $line -> section
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }

    # collect a statement, of a net its terminals and the length of its paths
    # A path's points may repeat a coordinate as *, and its patches (RECT) add no length.
    if {[string match "- *" $line]} {
      set statement $line
      set routing 0
      set wire 0
    } elseif {$section eq "NETS" && ($routing || [string match "+ *" $line])} {
      set routing 1
      set previous {}
      regsub -all {RECT \([^)]*\)} $line "" path
      foreach {match x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $path] {
        if {$x eq "*"} {
          set x [lindex $previous 0]
        }
        if {$y eq "*"} {
          set y [lindex $previous 1]
        }
        if {[llength $previous]} {
          set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
      }
    } else {
      append statement " " $line
    }
    if {![string match "*;" $line]} continue

    # parse it
    if {$scale == 0} {
      incr bad
    } elseif {$section eq "COMPONENTS"} {
      if {[regexp "^- (\\S+) (\\S+) .*\\+ (?:PLACED|FIXED|COVER) \\( $number $number \\) (\\S+)" $statement \
             -> name master x y orient] && [set master [[ord::get_db] findMaster $master]] ne "NULL"} {
        set def_cells($name) [list $master [expr {double($x) / $scale}] [expr {double($y) / $scale}] $orient]
      } else {
        incr bad
      }
    } elseif {$section eq "PINS"} {
      if {[regexp {^- (\S+) .*\+ DIRECTION (\S+)} $statement -> name direction]
          && [regexp "\\+ (?:PLACED|FIXED|COVER) \\( $number $number \\)" $statement -> x y]} {
        set def_ports($name) [list [expr {double($x) / $scale}] [expr {double($y) / $scale}] $direction]
      } else {
        incr bad
      }
    } elseif {[regexp {^- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)} $statement -> name terminals]} {
      set def_nets($name) {}
      if {$routing} {
        set def_wire($name) [expr {double($wire) / $scale}]
      }
      foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $terminals] {
        lappend def_nets($name) [list $inst $pin]
        set def_terminal([list $inst $pin]) $name
      }
    } else {
      incr bad
    }
    set statement ""
  }
  close $channel
  if {$section ne "" || $statement ne "" || [array size def_cells] == 0} {
    incr bad
  }
  return $bad
}

# Return the centre of a cell in the DEF, in um.
proc cell_centre {name} {
  global def_cells
  lassign $def_cells($name) master x y
  return [list [expr {$x + [um [$master getWidth]] / 2.0}] [expr {$y + [um [$master getHeight]] / 2.0}]]
}

# Return the point of a terminal in the DEF, in um, a cell pin at the centre of its shapes.
proc terminal_point {terminal} {
  global def_cells def_ports
  lassign $terminal inst pin
  if {$inst eq "PIN"} {
    return [lrange $def_ports($pin) 0 1]
  }
  lassign $def_cells($inst) master x y orient
  set box [[$master findMTerm $pin] getBBox]
  set pin_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set pin_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$orient in {S FN}} {
    set pin_x [expr {[um [$master getWidth]] - $pin_x}]
  }
  if {$orient in {S FS}} {
    set pin_y [expr {[um [$master getHeight]] - $pin_y}]
  }
  return [list [expr {$x + $pin_x}] [expr {$y + $pin_y}]]
}

# Return the half-perimeter of a net's terminals in the DEF, in um.
proc net_hpwl {net} {
  global def_nets
  set xs {}
  set ys {}
  foreach terminal $def_nets($net) {
    lassign [terminal_point $terminal] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Return the paths in the DEF between a port and its nearest flops, each as the flop and
# the nets on the way. An input is followed forward to its loads, an output back to its
# drivers, through at most 20 nets.
proc flop_paths {port} {
  global def_cells def_ports def_nets def_terminal
  set forward [expr {[lindex $def_ports($port) 2] eq "INPUT"}]
  set toward [expr {$forward ? "INPUT" : "OUTPUT"}]
  set onward [expr {$forward ? "OUTPUT" : "INPUT"}]
  set paths {}
  set seen {}
  if {![info exists def_terminal([list PIN $port])]} {
    return {}
  }
  set queue [list [list $def_terminal([list PIN $port]) {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net nets
    lappend nets $net
    if {[llength $nets] > 20} continue
    foreach terminal $def_nets($net) {
      lassign $terminal inst pin
      if {$inst eq "PIN"} continue
      set master [lindex $def_cells($inst) 0]
      if {[[$master findMTerm $pin] getIoType] ne $toward} continue
      if {[$master isSequential]} {
        lappend paths [list $inst $nets]
        continue
      }
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      foreach mterm [$master getMTerms] {
        set next [list $inst [$mterm getName]]
        if {[$mterm getIoType] eq $onward && [info exists def_terminal($next)]} {
          lappend queue [list $def_terminal($next) $nets]
        }
      }
    }
  }
  return $paths
}

# Report the longest path of each encoder and fire port to its nearest flops, with the
# half-perimeter of its nets and, once routed, their wire length.
proc report_lengths {stage routed} {
  global def_ports def_wire
  set ports [lsort -dictionary [array names def_ports -regexp {^(enc_.*|fire_pulse|fire_row\[\d+\])$}]]
  judge $stage/fire-ports [expr {[llength $ports] == 11}] "[llength $ports] encoder and fire ports, 11 expected"
  foreach port $ports {
    set paths [flop_paths $port]
    if {![llength $paths]} {
      judge $stage/length/$port 0 "no flop within 20 nets"
      continue
    }
    set longest {}
    foreach path $paths {
      lassign $path flop nets
      set hpwl 0.0
      set wire 0.0
      foreach net $nets {
        set hpwl [expr {$hpwl + [net_hpwl $net]}]
        if {$routed} {
          if {![info exists def_wire($net)]} {
            judge $stage/length/$port 0 "net $net is not routed"
            return
          }
          set wire [expr {$wire + $def_wire($net)}]
        }
      }
      if {![llength $longest] || $hpwl > [lindex $longest 0]} {
        set longest [list $hpwl $wire $flop [llength $nets]]
      }
    }
    lassign $longest hpwl wire flop count
    set routed_length [expr {$routed ? [format ", routed %.1f um" $wire] : ""}]
    set flops [expr {[llength $paths] == 1 ? "1 flop" : "[llength $paths] flops"}]
    puts [format "INFO %s length/%s: %.1f um half-perimeter%s over %d nets, to %s (%s)" \
      $stage $port $hpwl $routed_length $count $flop $flops]
  }
}

if {$level eq "puli_csa"} {
  set build [file dirname $::env(FLOORPLAN_DATABASE)]
  set placed_database [setting CHECK_PLACED $build/3_3_place.odb]
  set units_file [setting CHECK_UNITS $build/2_1_floorplan.units]
  set boxes_file [setting CHECK_BOXES $build/2_1_floorplan.boxes]
  set missing {}
  foreach file [list $placed_database $units_file $boxes_file] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  judge unit-files [expr {[llength $missing] == 0}] "missing [llength $missing] [join $missing]"
}

if {$level eq "puli_csa" && [llength $missing] == 0} {
  # write and read the placed DEF
  # The flow keeps the placed level only as a database.
  set placed_def [file join $out_dir ${level}_placed.def]
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $placed_database
  odb::write_def [[$placed getChip] getBlock] $placed_def
  odb::dbDatabase_destroy $placed
  set bad [read_def $placed_def]
  judge placed-def [expr {$bad == 0}] \
    "[array size def_cells] cells, [array size def_nets] nets, $bad statements not parsed in $placed_def"

  # read the units' spans
  set bad_lines {}
  set number {(-?\d+(?:\.\d+)?)}
  set channel [open $boxes_file]
  while {[gets $channel line] >= 0} {
    if {![regexp "^(\\S+) $number $number $number $number\$" $line -> unit west south east north]} {
      lappend bad_lines $line
      continue
    }
    if {![info exists unit_span($unit)]} {
      set unit_span($unit) [list $west $east]
    }
    lassign $unit_span($unit) span_west span_east
    set unit_span($unit) [list [expr {min($west, $span_west)}] [expr {max($east, $span_east)}]]
  }
  close $channel
  judge unit-boxes [expr {[llength $bad_lines] == 0 && [array size unit_span] > 0}] \
    "[array size unit_span] units, [llength $bad_lines] lines not parsed [lrange $bad_lines 0 2]"

  # measure each cell against its unit's span
  foreach unit [array names unit_span] {
    array set unit_count [list $unit 0]
    array set unit_gone [list $unit 0]
    array set unit_inside [list $unit 0]
    array set unit_held [list $unit 0]
    array set unit_worst [list $unit 0.0]
  }
  set bad_lines {}
  set channel [open $units_file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> unit name] || ![info exists unit_span($unit)]} {
      lappend bad_lines $line
      continue
    }
    if {![info exists def_cells($name)]} {
      incr unit_gone($unit)
      continue
    }
    incr unit_count($unit)
    lassign $unit_span($unit) west east
    set x [lindex [cell_centre $name] 0]
    set distance [expr {max($west - $x, $x - $east)}]
    if {$distance <= 0} {
      incr unit_inside($unit)
    }
    if {$distance <= $unit_margin} {
      incr unit_held($unit)
    }
    if {$distance > abs($unit_worst($unit))} {
      set unit_worst($unit) [expr {$x < $west ? -$distance : $distance}]
    }
  }
  close $channel
  judge unit-cells [expr {[llength $bad_lines] == 0}] "[llength $bad_lines] lines not parsed [lrange $bad_lines 0 2]"

  # judge each unit
  # More than 1% of a unit's cells missing from the layout means that the units file
  # belongs to another netlist.
  foreach unit [lsort -dictionary [array names unit_span]] {
    set count $unit_count($unit)
    set listed [expr {$count + $unit_gone($unit)}]
    set share [expr {$count ? 100.0 / $count : 0.0}]
    set figures [format "%d cells (%d not placed), %.1f%% inside %.0f to %.0f um, %.1f%% within %.0f um" \
      $count $unit_gone($unit) [expr {$share * $unit_inside($unit)}] {*}$unit_span($unit) \
      [expr {$share * $unit_held($unit)}] $unit_margin]
    set worst [format "worst %.0f um %s" [expr {abs($unit_worst($unit))}] [expr {$unit_worst($unit) < 0 ? "west" : "east"}]]
    if {![dict exists $held_units $unit]} {
      judge unit-listed/$unit [expr {$count > 0 && 100 * $unit_gone($unit) <= $listed}] "$figures, not held, $worst"
      continue
    }
    set need [dict get $held_units $unit]
    set ok [expr {$count > 0 && 100 * $unit_gone($unit) <= $listed && 100 * $unit_held($unit) >= $need * $count}]
    judge unit/$unit $ok "$figures (at least $need%), $worst"
  }
  foreach unit [dict keys $held_units] {
    judge unit-present/$unit [info exists unit_span($unit)] "held unit $unit in the plan"
  }

  # report the encoder and fire net lengths
  report_lengths placed 0
  if {$routed} {
    set bad [read_def $def]
    judge routed-def [expr {$bad == 0}] \
      "[array size def_nets] nets, [array size def_wire] routed, $bad statements not parsed in $def"
    report_lengths routed 1
  }
}
if {$routed} {
  file delete $def
}

puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
