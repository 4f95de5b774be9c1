# Units moved into their areas

# Move every cell of the units named in UNIT_MOVES into its floorplan area. The encoder
# synchronisers and the fire output flops are moved beside their pins, because the
# timing-driven placer draws them to the logic that they serve at the east end. A fence
# through global placement kept them west, but it changed the whole placement, and the
# band under the FIFO banks then overflowed at global routing. The FIFO's flush marks are
# moved out of that band, where the placer puts them beside the FIFO's pointers and the
# band's routing then overflows.
proc move_units_into_areas {} {
  set block [ord::get_db_block]
  set ::moved_insts {}
  set units $::env(UNIT_MOVES)

  # read the unit areas
  array set boxes {}
  set channel [open $::env(BUILD_DIR)/2_1_floorplan.boxes]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
      error "unreadable area line '$line'"
    }
    lassign $line unit west south east north
    lappend boxes($unit) [lmap value [list $west $south $east $north] {ord::microns_to_dbu $value}]
  }
  close $channel

  # read the units' cells
  # The names keep the escaped brackets of generate blocks, so each line is split as text.
  array set members {}
  set channel [open $::env(BUILD_DIR)/2_1_floorplan.units]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> unit name]} {
      error "unreadable unit line '$line'"
    }
    if {[lsearch -exact $units $unit] < 0} continue
    if {![info exists boxes($unit)] || [llength $boxes($unit)] != 1} {
      error "unit $unit needs one area box"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "unit $unit names $name, which the database does not hold"
    }
    lappend members($unit) $inst
  }
  close $channel

  # move the cells
  # A unit in UNIT_SPREADS keeps the order of its cells, scaled from their placed extent
  # onto its box. Another unit's cells go to the nearest point of the box.
  set spreads [expr {[info exists ::env(UNIT_SPREADS)] ? $::env(UNIT_SPREADS) : {}}]
  array set moved {}
  foreach unit [array names members] {
    lassign [lindex $boxes($unit) 0] west south east north
    set spread [expr {[lsearch -exact $spreads $unit] >= 0}]
    if {$spread} {
      set xs [lmap inst $members($unit) {lindex [$inst getLocation] 0}]
      set ys [lmap inst $members($unit) {lindex [$inst getLocation] 1}]
      set placed_west [tcl::mathfunc::min {*}$xs]
      set placed_south [tcl::mathfunc::min {*}$ys]
      set x_scale [expr {double($east - $west) / max(1, [tcl::mathfunc::max {*}$xs] - $placed_west)}]
      set y_scale [expr {double($north - $south) / max(1, [tcl::mathfunc::max {*}$ys] - $placed_south)}]
    }
    foreach inst $members($unit) {
      lassign [$inst getLocation] x y
      if {$spread} {
        set x [expr {round($west + ($x - $placed_west) * $x_scale)}]
        set y [expr {round($south + ($y - $placed_south) * $y_scale)}]
      }
      set master [$inst getMaster]
      set x [expr {min(max($x, $west), $east - [$master getWidth])}]
      set y [expr {min(max($y, $south), $north - [$master getHeight])}]
      $inst setLocation $x $y
      lappend ::moved_insts $inst
      incr moved($unit)
    }
  }
  foreach unit $units {
    if {![info exists moved($unit)]} {
      error "unit $unit has no cells"
    }
    puts "Moved $moved($unit) cells of $unit into its area"
  }
}

# Return the buffers that global placement put on the data nets of some cells, through
# chains of buffers in both directions. Buffers that stand at the ports are left out, and
# so are the reset, scan and clock nets of the flops, whose trees serve the whole strip.
proc placement_buffers {insts} {
  set found {}
  set queue {}
  foreach inst $insts {
    if {[[$inst getMaster] isSequential]} {
      set iterms {}
      foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "[$inst getName] has no pin $pin"
        }
        lappend iterms $iterm
      }
    } else {
      set iterms [$inst getITerms]
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend queue $net
      }
    }
  }
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[string match input* $name] || [string match output* $name] || [lsearch -exact $found $name] >= 0} continue
      lappend found $name
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}
