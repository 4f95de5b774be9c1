# Detailed placement and placed timing

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/3_2_resize.odb

# legalize
detailed_placement {*}[displacement_limit]
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/3_3_place.odb

# report slow-corner timing
# Clocks stay ideal until the tree is built, with 5% early and late derates on cells and nets.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $reports/3_place_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 200 -format end > $reports/3_place_endpoints.rpt
with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
}

# count cells
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
}
append summary "Placed cells: $cells, buffers $buffers, without buffers [expr {$cells - $buffers}]\n"
puts $summary
set channel [open $reports/3_place_summary.rpt w]
puts $channel $summary
close $channel
