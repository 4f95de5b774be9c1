# Block views for the SoC

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# Drop every port driver in this session. The timing model would otherwise count the
# driver's delay into the arcs of its port, and the SoC times its own.
proc set_driving_cell {args} {}

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out $::env(VIEWS_OUT)
if {[llength $corner] != 1} {
  error "one corner per session, not '$corner'"
}
file mkdir $out

# load the routed block
load_design $::env(VIEWS_DATABASE) 1

# write the abstract
# It needs no timing, so its session reads no parasitics.
if {$::env(VIEWS_KIND) eq "lef"} {
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "Wrote $lef"
} else {

  # write the timing model of this session's corner
  read_extracted $::env(VIEWS_SPEF)
  set lib $out/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  puts "Wrote $lib"
}
