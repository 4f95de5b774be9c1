# Block views for the SoC

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# Drop every port driver in this session. The timing model would otherwise count the
# driver's delay into the arcs of its port, and the SoC times its own.
proc set_driving_cell {args} {}

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set file $::env(VIEWS_FILE)
if {[llength $corner] != 1} {
  error "one corner per session, not '$corner'"
}
file mkdir [file dirname $file]

# load the routed block with the constraints of this session's mode
load_design $::env(VIEWS_DATABASE) 1

# write the abstract
# It needs no timing, so its session reads no parasitics.
if {$::env(VIEWS_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $file
  puts "Wrote $file"
} else {

  # write the timing model of this session's mode and corner
  # The library takes the file's name, so that the models of the two modes differ.
  read_extracted $::env(VIEWS_SPEF)
  write_timing_model -library_name [file rootname [file tail $file]] -cell_name $design $file
  puts "Wrote $file from [file tail $::env(SDC_FILE)]"
}
