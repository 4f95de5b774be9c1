# Scan shift hold repair after the tree

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
load_design $::env(BUILD_DIR)/4_1_cts.odb 1

# estimate the tree's upper levels as the tree stage does
if {[info exists ::env(CLOCK_WIRE_LAYERS)]} {
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
}
estimate_parasitics -placement
report_stage 4_cts_shift_before

# repair hold in shift
# Setup in shift has a 40 ns period to spare. The paths that shift adds cross from one
# functional tree to another, and the functional constraints bound them only by their
# crossing limits, so a hold buffer here costs the functional mode nothing that binds.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -verbose
split_wide_nets

# legalize the repairs
detailed_placement {*}[displacement_limit]
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/4_1_cts.odb
report_stage 4_cts_shift
