# Netlist and parasitics of a placed level

# Stop on a constraint that matches nothing, so that a stale name never passes quietly.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "* not found*" $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_only $id $message
}

set level $::env(VIEWS_LEVEL)
set corners $::env(VIEWS_CORNERS)
set out $::env(VIEWS_OUT)
puts "Writing views of $level from $::env(VIEWS_DATABASE)"

# read each corner's libraries, with the partition's timing view at the top
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  if {$level eq "puli_csa"} {
    read_liberty -corner $corner $::env(GRID_LIB_$corner)
  }
}
read_db $::env(VIEWS_DATABASE)
read_sdc $::env(PROJECT_ROOT)/constraints/${level}_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Propagate the clocks, or the estimate leaves their nets out as ideal.
set_propagated_clock [all_clocks]

# write the netlist and the estimate of each corner
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
foreach corner $corners {
  file rename -force $out/parasitics/estimate_$corner.spef $out/parasitics/$corner.spef
  puts "Wrote $out/parasitics/$corner.spef"
}
set file [open $out/parasitics/source.txt w]
puts $file "estimated from placement"
close $file
