# Antenna diodes at hardened blocks

# Neither an SRAM's inner wire nor a partition's is fully seen by check_antennas, and the
# foundry deck counts a driver that only a higher metal joins. A diode is therefore placed
# beside every block input and beside every gate that a block output drives, before the
# first route, so that a new route cannot move the fault to another net. Nets from tie
# cells are left out, since the tie's own diffusion joins them on Metal1.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {[ord::microns_to_dbu $::env(MACRO_HALO)] + [[$diode getSite] getHeight]}]
set diodes 0

proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode block_diode_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# place each input's diode outside the block edge nearest to the pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [is_tied $net]} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list \
        west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      switch $side {
        west {set x [expr {[$outline xMin] - $clearance}]}
        east {set x [expr {[$outline xMax] + $clearance}]}
        south {set y [expr {[$outline yMin] - $clearance}]}
        north {set y [expr {[$outline yMax] + $clearance}]}
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Block pin diodes: $diodes"

# legalize the diodes
global_connect
detailed_placement {*}[displacement_limit]
check_placement -verbose
