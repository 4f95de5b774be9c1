# Global placement

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/2_3_pdn.odb

# check constraints
# An endpoint that no constraint reaches stops the flow. One timed by set_max_delay alone
# counts as constrained, and one that no path reaches yet, such as a scan output before the
# chains are stitched, is only listed.
with_output_to_variable report {
  check_setup -unconstrained_endpoints -verbose
}
set unconstrained {}
foreach line [lrange [split [string trim $report] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set endpoint [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  if {[llength [find_timing_paths -to $endpoint -path_delay max]]} continue
  if {![llength [find_timing_paths -to $endpoint -path_delay max -unconstrained]]} {
    puts "No path reaches $name yet"
    continue
  }
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  error "unconstrained endpoints: [join $unconstrained]"
}

# release case analysis
# The scan enable and the reset are constant in each mode but still need their fanout repaired.
foreach port [all_inputs] {
  unset_case_analysis $port
}

# buffer ports
buffer_ports

# set routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# place cells
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

write_db $::env(BUILD_DIR)/3_1_global_place.odb
