# Partition views for the top

source $::env(PROJECT_ROOT)/flow/load.tcl

# Skip the port drivers of the constraints in this run only. The timing model would
# otherwise count the clock port's driving cell into every arc.
proc set_driving_cell {args} {}

load_design $::env(BUILD_DIR)/3_3_place.odb
estimate_parasitics -placement

set views $::env(BUILD_DIR)/views
file mkdir $views

# write the timing model of this run's corner
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
