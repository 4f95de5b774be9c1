# Open nets after the ECO

# The detailed router of an ECO round can leave a net with a non-default rule open at its
# driver and still count no violation. Only the extractor names such a net (RCX-0114),
# and it drops the router's patches, so each step runs in a session of its own: find the
# open nets, route them again on a fresh copy, and check that none is left.
source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/6_final.odb 1
set block [ord::get_db_block]
set list $::env(BUILD_DIR)/6_opens.txt
set step $::env(OPENS_STEP)

# Return the nets whose wires the extractor finds apart from their driver.
proc open_nets {} {
  define_process_corner -ext_model_index 0 X
  utl::redirectStringBegin
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set text [utl::redirectStringEnd]
  set nets {}
  foreach {line name} [regexp -all -inline {RCX-0114\] Net \d+ (\S+) does not start} $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}

# find the open nets
if {$step eq "find"} {
  set opens [open_nets]
  puts "Open nets after the ECO: [llength $opens] [join $opens]"
  set channel [open $list w]
  puts -nonewline $channel [join $opens "\n"]
  close $channel
  exit
}

# route them again
# Their wires go, and the detailed router draws them anew along their global route.
if {$step eq "route"} {
  set channel [open $list]
  set opens [split [string trim [read $channel]] "\n"]
  close $channel
  if {![llength $opens]} {
    puts "No open nets to route"
    exit
  }
  source $::env(PROJECT_ROOT)/flow/routing.tcl
  remove_fillers
  global_route -start_incremental
  foreach name $opens {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/reports/6_opens_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(BUILD_DIR)/6_final.odb
  exit
}

# check that none is left
set left [open_nets]
if {[llength $left]} {
  error "nets still open after routing them again: [join $left]"
}
puts "No open nets"
