# Extraction of a routed stage

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
load_design $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).odb 1

# extract
# The session writes no database, since extraction changes the wires in memory.
write_extracted $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).spef
