# Netlist and views into a database

source $::env(PROJECT_ROOT)/flow/load.tcl

# read the views of this run
# Macros take the LEF in force now, so a rebuilt partition reaches the top
# without a new synthesis.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# link the synthesized netlist
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

write_db $::env(BUILD_DIR)/1_synth.odb
