# Top level floorplan

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/1_synth.odb

set block [ord::get_db_block]

# remove synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# find the partitions and the FIFO banks
set partitions {}
foreach inst [$block getInsts] {
  if {[string match $::env(PARTITION_PATTERN) [$inst getName]]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set banks {}
foreach pattern $::env(FIFO_PATTERNS) {
  set found [lsearch -all -inline -glob $macro_names $pattern]
  if {[llength $found] != 1} {
    error "FIFO pattern $pattern matches [llength $found] macros"
  }
  lappend banks [lindex $found 0]
}

# size the outline
# The partitions stand in a row with even channels and a margin on the west, south and east
# sides. The strip above them holds the FIFO banks at the north edge, their halo, a band of
# rows and the partitions' halo, and grows where its rows would hold the top's cells above
# the target utilization. Offsets snap to the cell grid, so that the partitions' pins land
# on the routing tracks of the top.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set partition [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set fifo [[$block findInst [lindex $banks 0]] getMaster]
set fifo_width [ord::dbu_to_microns [$fifo getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo getHeight]]

set channel [snap $::env(CHANNEL) $site_width]
set margin_x [snap $::env(MARGIN) $site_width]
set margin_y [snap $::env(MARGIN) $row_height]
set halo $::env(MACRO_HALO)
set width [expr {2 * $margin_x + 4 * $partition_width + 3 * $channel}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set scan [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[$master isSequential] && $scan ne "NULL"} {
    set master $scan
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$::env(STRIP_UTILIZATION) / 100.0}]
set fifo_shadow [expr {[llength $banks] * $fifo_width * ($fifo_height - $halo)}]
set strip_for_banks [expr {$fifo_height + 2 * $halo + $::env(STRIP_BAND)}]
set strip_for_cells [expr {2 * $halo + ($cell_area / $utilization + $fifo_shadow) / ($width - 2 * $margin_x)}]
set strip [snap [expr {max($strip_for_banks, $strip_for_cells)}] $row_height]
set height [expr {$margin_y + $partition_height + $strip}]
puts [format "Outline %.2f x %.2f um, strip %.2f um (%.2f for the banks, %.2f for %.0f um2 of cells)" \
  $width $height $strip $strip_for_banks $strip_for_cells $cell_area]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]

# set routing tracks
# Metal1 to Metal5 follow the cell grid of 0.48 um by 0.42 um, not the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# place the partitions west to east
set x $margin_x
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $margin_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}

# find the pin corridor of the west partition
set corridor_west ""
set corridor_east ""
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set west [expr {$margin_x + [ord::dbu_to_microns [$box xMin]]}]
  set east [expr {$margin_x + [ord::dbu_to_microns [$box xMax]]}]
  set corridor_west [expr {$corridor_west eq "" ? $west : min($corridor_west, $west)}]
  set corridor_east [expr {$corridor_east eq "" ? $east : max($corridor_east, $east)}]
}
puts [format "Pins of %s from x %.2f to %.2f um" [lindex $partitions 0] $corridor_west $corridor_east]

# place the FIFO banks
# Both stand at the north edge, pins facing south, one at the west edge of the die and
# one east of the west partition's pins. Over those pins they would leave every net of
# that partition only the band below them, where the first routes were crowded.
# The west bank needs only half its halo clear of the pins, since their wires leave
# northwards on the upright layers beside it.
set bank_x [list 0.0 [snap [expr {$corridor_east + $halo}] $site_width]]
if {$fifo_width + $halo / 2.0 > $corridor_west} {
  error [format "the west FIFO bank reaches x %.2f um, within %.1f um of the partition pins at %.2f um" \
    $fifo_width [expr {$halo / 2.0}] $corridor_west]
}
foreach name $banks x $bank_x {
  place_macro -macro_name $name -location [list $x [expr {$height - $fifo_height}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set fifo_east [expr {[lindex $bank_x end] + $fifo_width}]

# check the macros
# Each lies inside the die, on the manufacturing grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros [lmap name [concat $partitions $banks] {$block findInst $name}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# keep cells off the macros and their halos
# Rows then remain only in the strip, since the margins and channels lie within the halos.
cut_rows -halo_width_x $halo -halo_width_y $halo

# keep the north row clear of the pins
# Its rail lies on the die edge, where the via stacks down from the supply straps would
# short the pins placed over them.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# share tie cells
source $::env(PROJECT_ROOT)/flow/ties.tcl

# place the core clock pin
# clk_core enters at the middle of the north edge, where the trunk starts.
set pin_width 0.2
place_pin -pin_name clk_core -layer Metal4 -location [list [expr {$width / 2}] $height] \
  -pin_size [list $pin_width [expr {2 * $pin_width}]] -force_to_die_boundary

# place the other pins by edge
# Record input, fire and the acquisition clock face west within the strip below the west
# FIFO bank, drain, AHB-Lite, clocks, resets and test pins face north east of the FIFO
# banks, and the encoders rise from the south edge through the west margin.
set strip_bottom [expr {$height - $strip}]
foreach {edge region} [list \
    WEST left:$strip_bottom-[expr {$height - $fifo_height - $halo}] \
    NORTH top:[expr {$fifo_east + $halo}]-[expr {$width - $margin_x}] \
    SOUTH bottom:0-$margin_x] {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(PINS_$edge) {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set_io_pin_constraint -region $region -pin_names [lsort -dictionary $names]
}
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS) \
  -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
