# Units placed beside their pins

# Move every cell of the units named in UNIT_MOVES into its floorplan area, to the point
# of the area nearest to where global placement put it. The encoder synchronisers and the
# fire output flops are moved so, because the timing-driven placer draws them to the logic
# that they serve at the east end. A fence through global placement kept them west, but
# it changed the whole placement, and the band under the FIFO banks then overflowed at
# global routing.
proc move_units_into_areas {} {
  remove_fences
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

  # move the cells
  # The names keep the escaped brackets of generate blocks, so each line is split as text.
  array set moved {}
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
    lassign [lindex $boxes($unit) 0] west south east north
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, $west), $east - [$master getWidth])}]
    set y [expr {min(max($y, $south), $north - [$master getHeight])}]
    $inst setLocation $x $y
    lappend ::moved_insts $inst
    incr moved($unit)
  }
  close $channel
  foreach unit $units {
    if {![info exists moved($unit)]} {
      error "unit $unit has no cells"
    }
    puts "Moved $moved($unit) cells of $unit into its area"
  }
}

# Return the buffers that global placement put on the data nets of some flops, through
# chains of buffers in both directions. Buffers that stand at the ports are left out, and
# so are the reset, scan and clock nets, whose trees serve the whole strip.
proc placement_buffers {insts} {
  set found {}
  set queue {}
  foreach inst $insts {
    foreach pin {D Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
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

# Take away the fences, which serve global placement alone, with their groups. The
# cells keep their places, and check_placement stops on a database with a region.
proc remove_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    puts "Fence [$region getName] taken away"
    odb::dbRegion_destroy $region
  }
}
