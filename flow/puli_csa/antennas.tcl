# Antenna diodes at the partition pins

# The partitions' abstract carries no antenna areas, so the router cannot see a long top
# wire that charges a gate inside a partition, nor one that a partition output brings to a
# top gate. A diode is placed beside every partition input pin and beside every top gate
# that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
  global block diode count
  set inst [odb::dbInst_create $block $diode partition_diode_$count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

foreach inst [$block getInsts] {
  if {![string match $::env(PARTITION_PATTERN) [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Partition pin diodes: $count"

# legalize the diodes
global_connect
detailed_placement {*}[displacement_limit]
check_placement -verbose
