# Grid partition floorplan

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/1_synth.odb

set block [ord::get_db_block]

# remove synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# find the four banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 4} {
  error "expected four SRAM banks, found [llength $banks]"
}
set placement {}
foreach pattern $::env(BANK_PATTERNS) {side edge} {west north east north west south east south} {
  set found [lsearch -all -inline -glob [lmap inst $banks {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "bank pattern $pattern matches [llength $found] SRAMs"
  }
  lappend placement [lindex $found 0] $side $edge
}

# size the outline
# The width holds two banks side by side with the pin corridor between them. The height
# brings standard cells and SRAMs to the target utilization, counting each flop at the
# area of the scan flop that replaces it.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set sram [[lindex $banks 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set width [expr {ceil((2 * $sram_width + $::env(PIN_CORRIDOR)) / $site_width) * $site_width}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set scan [[ord::get_db] findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  if {[$master isSequential] && $scan ne "NULL"} {
    set master $scan
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set height [expr {ceil(($cell_area + $macro_area) / ($utilization * $width) / $row_height) * $row_height}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "Outline %.2f x %.2f um, aspect %.2f, cells %.0f um2, SRAMs %.0f um2" \
  $width $height $aspect $cell_area $macro_area]
if {$aspect > 2.0} {
  error "aspect ratio [format %.2f $aspect] is over 2:1"
}
if {$height < 2 * $sram_height + 2 * $::env(MACRO_HALO)} {
  error "height [format %.2f $height] leaves no logic band between the strips"
}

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

# place the banks
# North banks stand upright with their pins facing south, south banks are mirrored to face north.
foreach {name side edge} $placement {
  set x [expr {$side eq "west" ? 0 : $width - $sram_width}]
  set y [expr {$edge eq "north" ? $height - $sram_height : 0}]
  set orientation [expr {$edge eq "north" ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# check the banks
# Each lies inside the die, on the manufacturing grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# keep cells off the banks and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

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

# place pins in the corridor
# Every pin sits on the north edge between the two north banks, on the vertical layers.
# Pins keep 5 um from the banks, since a pin at a bank's edge leaves its wire no room
# beside the bank's Metal2 obstruction.
set clearance 5.0
set corridor_west [expr {$sram_width + $clearance}]
set corridor_east [expr {$width - $sram_width - $clearance}]
set pins [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set_io_pin_constraint -region top:$corridor_west-$corridor_east -pin_names $pins
place_pins -hor_layers Metal3 -ver_layers $::env(PIN_LAYERS) -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
