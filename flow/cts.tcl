# Clock tree and post-tree repair

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
load_design $::env(BUILD_DIR)/3_4_stitch.odb

# build the level's trees
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/clock.tcl

# legalize the tree buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement {*}[displacement_limit]
estimate_parasitics -placement
report_stage 4_tree

# read the constraints again on the built tree
# Port budgets now count from the registers' mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# release case analysis
# Shift paths and the reset tree get their hold and fanout repair in this mode too.
foreach port [all_inputs] {
  unset_case_analysis $port
}
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_design {*}[wire_length_limit] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -verbose
split_wide_nets

# legalize the repairs
detailed_placement {*}[displacement_limit]
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/4_1_cts.odb

# report with the modes' case analysis in force
read_sdc $::env(SDC_FILE)
report_stage 4_cts
