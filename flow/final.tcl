# Final views and reports

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
load_design $::env(BUILD_DIR)/6_final.odb 1

# write the layout and netlist
# Both come before the extraction, which drops the router's patches.
write_def $::env(BUILD_DIR)/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
write_sdc $::env(BUILD_DIR)/6_final.sdc

# time the extracted layout
write_extracted $::env(BUILD_DIR)/6_final.spef
read_extracted $::env(BUILD_DIR)/6_final.spef
report_stage 6_final

# check antennas and routing
check_antennas -report_file $::env(BUILD_DIR)/reports/6_final_antennas.rpt
