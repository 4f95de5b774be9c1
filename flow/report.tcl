# Stage reports

source $::env(PROJECT_ROOT)/flow/fanout.tcl

# Return the least slack of some path ends, in ns.
proc worst_slack {paths} {
  set worst 1e3
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}

# Write the timing, clock and size figures of one stage to reports/STAGE_*.rpt.
proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  set block [ord::get_db_block]

  # slack at each corner
  set summary ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      append summary [format "%-6s %-5s worst %8.3f ns, total %9.3f ns\n" $name $corner $worst $total]
    }
  }

  # SRAM read stage and SRAM input hold
  # The read data path is judged at the slow corner, hold at the SRAM inputs at both.
  set outputs [get_pins -quiet -hierarchical */A_DOUT*]
  set inputs [get_pins -quiet -hierarchical {*/A_ADDR* */A_MEN */B_ADDR* */B_DIN* */B_MEN}]
  if {[llength $outputs]} {
    set slack [worst_slack [find_timing_paths -through $outputs -path_delay max -scenes slow]]
    append summary [format "SRAM read stage, setup at slow: %.3f ns\n" $slack]
    foreach corner $::env(CORNERS) {
      set slack [worst_slack [find_timing_paths -to $inputs -path_delay min -scenes $corner]]
      append summary [format "SRAM inputs, hold at %s: %.3f ns\n" $corner $slack]
    }
  }

  # clock insertion and skew
  # Both follow the derates of the constraints, insertion and setup skew at the slow
  # corner, hold skew at the fast one.
  with_output_to_variable clocks {
    report_clock_latency -scenes slow -digits 3
    report_clock_skew -setup -scenes slow -digits 3
    report_clock_skew -hold -scenes fast -digits 3
  }
  append summary $clocks

  # electrical rules
  # The fanout list counts antenna diodes, which sign-off sets aside, so the count
  # below is the one that binds.
  with_output_to_variable electrical {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  }
  append summary $electrical
  set fanout [fanout_misses]
  append summary "Nets over a fanout of 8, antenna diodes aside: [llength $fanout] [lrange $fanout 0 4]\n"

  # size
  set cells 0
  set buffers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  append summary [format "Cells: %d, buffers %d, cell area %.0f um2\n" $cells $buffers $area]

  puts $summary
  set channel [open $reports/${stage}_summary.rpt w]
  puts $channel $summary
  close $channel

  # worst paths
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
      -digits 3 > $reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
      -digits 3 > $reports/${stage}_hold_$corner.rpt
  }
}
