# Scan flop replacement

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]

# replace flops
scan_replace

# connect the scan pins until the chains are stitched
# Every scan enable joins the scan_en port, and every scan input takes its own flop's output,
# so a flop holds in shift and no pin floats. Chain stitching rewires the scan inputs later.
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    error "scan flop [$inst getName] drives nothing from Q"
  }
  if {[$data getNet] eq "NULL"} {
    $data connect $output
  }
  incr count
}
puts "Scan flops: $count"

write_db $::env(BUILD_DIR)/2_2_scan.odb
