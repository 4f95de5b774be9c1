# Detailed routing

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/5_1_grt.odb 1
source $::env(PROJECT_ROOT)/flow/routing.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# route
set arguments [list -output_drc $reports/5_2_route_drc.rpt -output_maze $::env(BUILD_DIR)/5_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments

# repair antennas left by the detailed route
# Each round adds diodes where check_antennas still finds a net, and routes again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(BUILD_DIR)/5_2_route.odb
