# Partition views for the top

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# Drop every port driver in this run. The timing model would otherwise count a driver's
# delay into the arcs of its port, and the top adds its own.
set ::env(PULI_TIMING_VIEWS) 1
proc set_driving_cell {args} {}

# load the source stage
# The routed partition is timed on extracted parasitics, the placed one on estimates.
set source $::env(VIEWS_SOURCE)
set corner $::env(CORNERS)
if {$source eq "6_final"} {
  load_design $::env(BUILD_DIR)/6_final.odb 1
  read_extracted $::env(BUILD_DIR)/6_final.spef
  set views $::env(BUILD_DIR)/views
} else {
  load_design $::env(BUILD_DIR)/$source.odb
  estimate_parasitics -placement
  set views $::env(BUILD_DIR)/views/placed
}
file mkdir $views

# write the timing model of this run's corner
# The model leaves out the source latency, which the top's tree supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# write the abstract once
# The supply straps end 0.22 um past the die edge, which the bloated obstructions copy.
# They are clipped to the outline, or they would cover the approach to every pin on the
# north edge and the top could reach none of them.
if {$corner eq "slow"} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel

  # list the supply shapes on Metal5
  # The partition routes no signal on Metal5, where it holds only its bank straps and
  # the via stacks down from its TopMetal1 straps. Those shapes take the place of the
  # bloated Metal5 obstruction, so that the top can route across the partition between
  # them instead of round it through the strip.
  set metal5 {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {"Metal5" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$box getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set die [[ord::get_db_block] getDieArea]
        lappend metal5 [format "     RECT %.3f %.3f %.3f %.3f ;" \
          [ord::dbu_to_microns [expr {max([$box xMin], [$die xMin])}]] \
          [ord::dbu_to_microns [expr {max([$box yMin], [$die yMin])}]] \
          [ord::dbu_to_microns [expr {min([$box xMax], [$die xMax])}]] \
          [ord::dbu_to_microns [expr {min([$box yMax], [$die yMax])}]]]
      }
    }
  }

  set inside 0
  set layer ""
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    }
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set outline [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {$inside && $layer eq "Metal5" && [regexp {^\s*RECT\s} $line]} {
      lappend clipped {*}$metal5
      continue
    }
    if {$inside && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
      lassign $outline width height
      set line [format "%s %s %s %s %s ;" $head [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $clipped "\n"]
  close $channel
}
