# Open nets after the ECO

# The detailed router can leave a net with a non-default rule open and still count no
# violation. The extractor names such a net only where the wire misses its driver
# (RCX-0114). A wire that falls apart between driver and loads gives no warning and only
# leaves the loads without parasitics, so the extraction is read back as well. The
# extractor drops the router's patches, so each step runs in a session of its own: find
# the open nets, route them again on a fresh copy, and check that none is left.
source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/6_final.odb 1
set block [ord::get_db_block]
set list $::env(BUILD_DIR)/6_opens.txt
set step $::env(OPENS_STEP)

# Return the nets that the extraction finds open.
proc open_nets {} {
  define_process_corner -ext_model_index 0 X
  utl::redirectStringBegin
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set text [utl::redirectStringEnd]
  set nets {}
  foreach {line name} [regexp -all -inline {RCX-0114\] Net \d+ (\S+) does not start} $text] {
    lappend nets $name
  }

  # read the extraction back and list the nets of partly annotated drivers
  set spef $::env(BUILD_DIR)/6_opens_$::env(OPENS_STEP).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers\.\n((?: \S.*\n|  .*\n)*)} "$text\n" -> count names]} {
    error "no count of partly annotated drivers in the annotation report"
  }
  set drivers [regexp -all -inline -line {^ \S+$} $names]
  if {[llength $drivers] != $count} {
    error "read [llength $drivers] partly annotated drivers, the report counts $count"
  }
  foreach driver $drivers {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [string trim $driver]]]]
    lappend nets [$net getName]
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
