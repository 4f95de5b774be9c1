# Filler cells

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
load_design $::env(BUILD_DIR)/5_2_route.odb 1

# fill the rows
# Plain fill cells only, because the kit's decap cells break Metal1 spacing (M1.b)
# beside routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/5_3_fill.odb

# extract for the ECO
# Extraction changes the wires in memory, so it follows the database write and the ECO
# reads only its result.
write_extracted $::env(BUILD_DIR)/5_3_fill.spef
