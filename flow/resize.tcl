# Electrical repair

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/3_1_global_place.odb

# release case analysis
# The scan enable and the reset are constant in each mode but still need their fanout repaired.
foreach port [all_inputs] {
  unset_case_analysis $port
}

# move the units that stand beside their pins
# The buffers that global placement put on their nets stand along the old way and are
# taken out, so that the repair below buffers the new one.
if {[info exists ::env(UNIT_MOVES)]} {
  source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/unit_moves.tcl
  move_units_into_areas
  set buffers [placement_buffers $::moved_insts]
  puts "Buffers taken off the moved cells' nets: [llength $buffers]"
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
}

# buffer the partition outputs at their pins
# A partition drives each output through an sg13g2_buf_1 of its own, which is too weak
# for a wire along the strip, so each output net of the top starts at a buffer beside
# the pin. Its first repair buffer stood 378 um from the pin of the busy output.
if {[info exists ::env(PARTITION_OUTPUT_BUFFER)]} {
  set block [ord::get_db_block]
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match $::env(PARTITION_PATTERN) [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]]
      insert_buffer -buffer_cell $::env(PARTITION_OUTPUT_BUFFER) -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name partition_output_
      incr buffers
    }
  }
  puts "Partition output buffers: $buffers"
}

estimate_parasitics -placement

# repair slew, capacitance and fanout
repair_design {*}[wire_length_limit]

write_db $::env(BUILD_DIR)/3_2_resize.odb
