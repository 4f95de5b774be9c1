# Scan chain stitching

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/3_3_place.odb

set block [ord::get_db_block]
set marker $::env(BUILD_DIR)/3_4_stitch.unstitched
file delete $marker

# stitch the chains by location
# Without the stitching script each scan input stays on its own flop's output, and the
# marker left here stops the sign-off build.
set script $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
if {[file exists $script]} {
  source $script
} else {
  puts "WARNING: flow/scan_stitch.tcl is missing, the scan chains stay unstitched"
  set channel [open $marker w]
  puts $channel "flow/scan_stitch.tcl is missing"
  close $channel
}

# buffer the ports that stitching joined to flops
# The chains reach scan_in and scan_out straight from flops, and every port that switches
# needs a buffer of its own.
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name $name -net_name ${name}_net
    puts "Buffered port [$bterm getName]"
  }
}

# legalize what stitching added
detailed_placement {*}[displacement_limit]
check_placement -verbose

write_db $::env(BUILD_DIR)/3_4_stitch.odb
