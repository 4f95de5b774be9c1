# Global routing and antenna repair

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
load_design $::env(BUILD_DIR)/4_1_cts.odb 1
source $::env(PROJECT_ROOT)/flow/routing.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# protect the block pins
source $::env(PROJECT_ROOT)/flow/block_diodes.tcl

# route
# A failed route leaves its database and congestion report for a look, and stops the stage.
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  write_db $::env(BUILD_DIR)/5_1_grt-failed.odb
  error $message
}

# release case analysis
foreach port [all_inputs] {
  unset_case_analysis $port
}

# cut hold between the functional clocks
# With scan_en free, the repairs see chains that cross from one functional clock's tree
# to another's. Only shift times them, on one clock and through lockup latches.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      set_false_path -hold -from $from -to $to
    }
  }
}

# Let a level with partitions route its repairs through congestion, and then route every
# net again with congestion not allowed, so that the stage still stops if that route does
# not converge. On the top the routes that the repairs update stopped the stage
# (GRT-0232, inside repair_design and at the end of an incremental route) in the band
# under the FIFO banks, though a full route of the same placement converged. Each
# global_route call sets the flag anew, so the incremental ones carry it too.
set reroute [info exists ::env(PARTITION_PATTERN)]
set incremental [expr {$reroute ? {-allow_congestion} : {}}]
if {$reroute} {
  grt::set_allow_congestion 1
}

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design {*}[wire_length_limit] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental {*}$incremental
detailed_placement {*}[displacement_limit]
global_route -end_incremental {*}$incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) -verbose
repair_design {*}[wire_length_limit] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
split_wide_nets
global_route -start_incremental {*}$incremental
detailed_placement {*}[displacement_limit]
global_route -end_incremental {*}$incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
if {$reroute} {
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion_rerouted.rpt -verbose
}

# repair antennas
# A level with partitions leaves its antennas to the rounds after detailed routing. Here
# the repair's incremental reroute on the top of release 1.1 left ten overflows in the
# band under the FIFO banks and stopped the stage (GRT-0232).
if {![info exists ::env(PARTITION_PATTERN)]} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# repair the rerouted nets
# Incremental routing can take a long way round through a crowded area, which the
# repairs before it never saw. A level that holds partitions skips this pass, because
# incremental routing in its crowded strip stops on GRT-0183 (heap underflow) there, and
# its ECO repairs those nets on extracted parasitics instead.
if {![info exists ::env(PARTITION_PATTERN)]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design {*}[wire_length_limit] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  detailed_placement {*}[displacement_limit]
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
  check_placement -verbose
}
check_antennas -report_file $reports/5_1_antennas.rpt

write_guides $::env(BUILD_DIR)/5_1_route.guide
write_db $::env(BUILD_DIR)/5_1_grt.odb

# report with the modes' case analysis in force
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_stage 5_grt
