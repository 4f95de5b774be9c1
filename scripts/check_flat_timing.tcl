# Flat timing across the hierarchy

source $::env(PROJECT_ROOT)/scripts/timing_session.tcl

# Apply the 5% derates here as well, so that the flat run never rests on the SDC for them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# report slack of every path group
set failures 0
foreach side {max min} check {setup hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
  puts [format "%s %s %s %s: WNS %.3f ns, TNS %.3f ns" $verdict $mode $corner $check $worst $total]
  if {$verdict eq "FAIL"} {
    incr failures
    report_checks -path_delay $side -group_path_count 3 -slack_max 0 -format end
  }
}

if {$estimated} {
  puts "NOTE: the slacks above rest on parasitics estimated from placement"
}
exit [expr {$failures ? 1 : 0}]
