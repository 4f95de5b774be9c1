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

# Flops count at their scan flops' area, which they take before placement.
proc placed_area {inst} {
  set master [$inst getMaster]
  set scan [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[$master isSequential] && $scan ne "NULL"} {
    set master $scan
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell_area [expr {$cell_area + [placed_area $inst]}]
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
# Rows stop 10 um above the partitions and below the FIFO banks, which leaves 95 um of rows
# under the banks for the record FIFO, where 75 um overflowed with hold buffers. The rows
# left in the south margin go, so that rows remain only in the strip, since the channels
# lie within the halos.
cut_rows -halo_width_x $halo -halo_width_y $::env(ROW_HALO)
set partition_top [ord::microns_to_dbu [expr {$margin_y + $partition_height}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $partition_top} {
    odb::dbRow_destroy $row
  }
}

# keep the north row clear of the pins
# Its rail lies on the die edge, where the via stacks down from the supply straps would
# short the pins placed over them.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# find the strip's rows
# Under the FIFO banks the rows end below the banks' halo.
set strip_south ""
set strip_north ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  set strip_south [expr {$strip_south eq "" ? $south : min($strip_south, $south)}]
  set strip_north [expr {$strip_north eq "" ? $north : max($strip_north, $north)}]
}
set bank_south [expr {$height - $fifo_height - $::env(ROW_HALO)}]
set bank_zone_east [expr {$fifo_east + $halo}]

# collect the strip's units
# Each unit of the strip gets an area in the order of its data. The areas order the drain
# and AHB-Lite pins and name each cell's unit in the layout pictures, but they are not
# fences. With any fence, group or fixed cell in the strip, the timing-driven placer
# stopped in its buffering (RSZ-2008), the legalizer's fence mode moved cells up to
# 1.3 mm, and without timing-driven placement the gain's ready chain missed by 5.6 ns.
# Each partition's dispatch outputs take the output registers, the logic that feeds
# only them, and the drain merge's first gates on that partition's drain outputs. The
# database keeps the brackets of generate blocks escaped in instance names.
proc in_unit {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
array set unit_patterns {
  pins {u_encoder_*/u_sync_input/* u_fire/fire_pulse* u_fire/fire_row*}
  encoders {u_encoder_* u_fire/*}
  record {u_rec_fifo/*}
  marks {u_flush_marks/*}
  gain {u_gain/*}
  dispatch {u_dispatch/*}
  merge {u_drain_merge/*}
  registers {u_regs/* u_reg_bridge/* u_ahb_slave/*}
}
array set unit_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach unit [linsert [lsearch -all -inline -not [array names unit_patterns] pins] 0 pins] {
    if {[in_unit [$inst getName] $unit_patterns($unit)]} {
      set unit_of([$inst getName]) $unit
      break
    }
  }
}

foreach name $partitions part {0 1 2 3} {
  set unit outputs$part
  set queue {}
  set prefix "u_dispatch/g_out\\\[$part\\\]."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      set unit_of([$inst getName]) $unit
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      set source [$driver getInst]
      set source_name [$source getName]
      if {![info exists unit_of($source_name)] || $unit_of($source_name) ne "dispatch"} continue
      if {[[$source getMaster] isSequential]} continue
      set exclusive 1
      foreach output [$source getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {$load eq $output} continue
          set load_name [[$load getInst] getName]
          if {![info exists unit_of($load_name)] || $unit_of($load_name) ne $unit} {
            set exclusive 0
          }
        }
        if {[llength [[$output getNet] getBTerms]]} {
          set exclusive 0
        }
      }
      if {$exclusive} {
        set unit_of($source_name) $unit
        lappend queue $source
      }
    }
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set load_name [[$load getInst] getName]
      if {[info exists unit_of($load_name)] && $unit_of($load_name) eq "merge"} {
        set unit_of($load_name) $unit
      }
    }
  }
}

array set unit_area {}
foreach {name unit} [array get unit_of] {
  set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) : 0.0}]
  set unit_area($unit) [expr {$unit_area($unit) + [placed_area [$block findInst $name]]}]
}

# size the output areas
# Each stands over its partition's pin corridor at the foot of the strip, at the strip's
# utilization.
set output_height [snap $::env(OUTPUT_AREA_HEIGHT) $row_height]
set corridor_middle [expr {($corridor_west + $corridor_east) / 2.0}]
array set unit_boxes {}
foreach part {0 1 2 3} {
  set unit outputs$part
  set area_width [snap [expr {$unit_area($unit) / $utilization / $output_height}] $site_width]
  set middle [expr {$corridor_middle + $part * ($partition_width + $channel)}]
  set west [snap [expr {$middle - $area_width / 2.0}] $site_width]
  set unit_boxes($unit) [list [list $west $strip_south [expr {$west + $area_width}] [expr {$strip_south + $output_height}]]]
}

# Return the boxes of an area from west to east over rows from south to north, less the
# output areas that it crosses.
proc area_around {west east south north} {
  global unit_boxes
  set cuts {}
  foreach part {0 1 2 3} {
    lassign [lindex $unit_boxes(outputs$part) 0] cut_west cut_south cut_east cut_north
    if {$cut_east > $west && $cut_west < $east} {
      lappend cuts [list [expr {max($cut_west, $west)}] [expr {min($cut_east, $east)}] $cut_north]
    }
  }
  set boxes {}
  set x $west
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_west cut_east cut_north
    if {$cut_west > $x} {
      lappend boxes [list $x $south $cut_west $north]
    }
    if {$cut_north < $north} {
      lappend boxes [list $cut_west $cut_north $cut_east $north]
    }
    set x $cut_east
  }
  if {$east > $x} {
    lappend boxes [list $x $south $east $north]
  }
  return $boxes
}

# size the unit areas
# The encoder synchronisers and the fire output flops take the west end of the rows under
# the FIFO banks, beside the encoder margin and the fire pins, and the record FIFO takes
# the rest of those rows. The gain, dispatch, drain merge, encoder and fire logic and
# registers follow east of the banks, each as wide as its share of the cells, with a gap
# between areas for the top's own cells. The encoder and fire logic stands beside the
# registers that configure it, because its 140 nets to them and to the fire-position
# table found no room in the band under the FIFO banks. The FIFO's flush marks stand
# outside that band for the same reason, in the rows level with the banks just east of
# them, above the records' way from the FIFO to the gain.
set gap [snap $::env(AREA_GAP) $site_width]
set bank_rows [expr {$bank_south - $strip_south}]
set pins_east [snap [expr {max($::env(PIN_AREA_WIDTH), $unit_area(pins) / $utilization / $bank_rows)}] $site_width]
set unit_boxes(pins) [area_around 0.0 $pins_east $strip_south $bank_south]
set unit_boxes(record) [area_around [expr {$pins_east + $gap}] [expr {$bank_zone_east - $gap}] $strip_south $bank_south]
set marks_east [snap [expr {$bank_zone_east + $unit_area(marks) / $utilization / ($strip_north - $bank_south)}] $site_width]
set unit_boxes(marks) [list [list $bank_zone_east $bank_south $marks_east $strip_north]]

set east_units {gain dispatch merge encoders registers}
set east_area 0.0
foreach unit $east_units {
  set east_area [expr {$east_area + $unit_area($unit)}]
}
set east_width [expr {$width - $bank_zone_east - [llength $east_units] * $gap}]
set x [expr {$bank_zone_east}]
foreach unit $east_units {
  set unit_west [snap $x $site_width]
  set unit_east [snap [expr {$x + $east_width * $unit_area($unit) / $east_area}] $site_width]
  if {$unit eq [lindex $east_units end]} {
    set unit_east $width
  }
  set unit_boxes($unit) [area_around $unit_west $unit_east $strip_south $strip_north]
  set unit_span($unit) [list $unit_west $unit_east]
  set x [expr {$unit_east + $gap}]
}

# report the plan
foreach unit [lsort [array names unit_boxes]] {
  set boxes_area 0.0
  foreach box $unit_boxes($unit) {
    lassign $box west south east north
    set boxes_area [expr {$boxes_area + ($east - $west) * ($north - $south)}]
  }
  set count [llength [lsearch -all [lmap {name member} [array get unit_of] {set member}] $unit]]
  puts [format "Unit %-9s %6d cells, %8.0f um2 in %8.0f um2 (%.0f%%), %s" $unit $count $unit_area($unit) \
    $boxes_area [expr {100.0 * $unit_area($unit) / $boxes_area}] \
    [join [lmap box $unit_boxes($unit) {format "%.0f,%.0f-%.0f,%.0f" {*}$box}]]]
}

# fence the flush marks and the record FIFO
# The placer keeps the marks with the FIFO's pointers under the FIFO banks, whose rows
# then overflowed at global routing, and moving them after global placement displaced the
# gain that had taken their area. With the marks fenced in their own area, the placer
# spread the gain into the rows under the east bank instead (23,500 um2), and those rows
# overflowed in the same way. Each fence holds its unit, and keeps every other cell out,
# through global placement, and the resize stage takes them away again.
foreach unit {marks record} {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  foreach box $unit_boxes($unit) {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set group [odb::dbGroup_create $region $unit]
  set fenced 0
  foreach {name member} [array get unit_of] {
    if {$member ne $unit} continue
    set inst [$block findInst $name]
    $region addInst $inst
    $group addInst $inst
    incr fenced
  }
  puts "Fenced $fenced cells of $unit"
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
# FIFO bank. Clocks, resets and test pins face north east of the FIFO banks, the drain
# pins over the drain merge and the AHB-Lite pins over the registers. The encoders rise
# from the south edge through the west margin.
set strip_bottom [expr {$height - $strip}]
foreach {edge region} [list \
    WEST left:$strip_bottom-[expr {$height - $fifo_height - $halo}] \
    NORTH top:[expr {$fifo_east + $halo}]-[lindex $unit_span(merge) 0] \
    DRAIN top:[join $unit_span(merge) -] \
    AHB top:[lindex $unit_span(registers) 0]-[expr {$width - $margin_x}] \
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

# list each unit's cells for the layout pictures
set channel [open $::env(BUILD_DIR)/2_1_floorplan.units w]
foreach name [lsort [array names unit_of]] {
  puts $channel "$unit_of($name) $name"
}
close $channel

# list each unit's boxes for the floorplan check
# One box per line, in um, as the unit name and its west, south, east and north edges.
set channel [open $::env(BUILD_DIR)/2_1_floorplan.boxes w]
foreach unit [lsort [array names unit_boxes]] {
  foreach box $unit_boxes($unit) {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $unit {*}$box]
  }
}
close $channel

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
