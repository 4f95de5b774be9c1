# Electrical repair

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/3_1_global_place.odb

# release case analysis
# The scan enable and the reset are constant in each mode but still need their fanout repaired.
foreach port [all_inputs] {
  unset_case_analysis $port
}

estimate_parasitics -placement

# repair slew, capacitance and fanout
repair_design {*}[wire_length_limit]

write_db $::env(BUILD_DIR)/3_2_resize.odb
