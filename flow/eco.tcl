# Timing ECO on the routed design

source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# A level timed in scan shift as well gets a second round on the first one's result,
# with the shift constraints.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fill"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_final"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_eco"}]
load_design $::env(BUILD_DIR)/$input.odb 1
source $::env(PROJECT_ROOT)/flow/routing.tcl

set block [ord::get_db_block]
read_extracted $::env(BUILD_DIR)/$input.spef
report_stage ${eco_stage}_before

# count what is left to fix
# Slack is judged with the case analysis released, as the repairs see it.
foreach port [all_inputs] {
  unset_case_analysis $port
}

# cut hold between the functional clocks
# With scan_en free, the repairs see chains that cross from one functional clock's tree
# to another's. Only shift times them, on one clock and through lockup latches.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      set_false_path -hold -from $from -to $to
    }
  }
}

# A round with the shift constraints repairs hold alone. Shift sees neither the
# functional setup nor its pressure, so its repeaters came out weak and cost a
# functional path 0.8 ns after a first functional round had met setup.
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
proc misses {} {
  set count 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene min] < 0 || (!$::hold_only && [sta::worst_slack_scene $scene max] < 0)} {
      incr count
    }
  }
  if {$::hold_only} {
    return $count
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                + [llength [fanout_misses]]}]
}
set before [misses]
puts "ECO: $before corners or electrical checks miss"
if {$before == 0} {
  write_db $::env(BUILD_DIR)/$output.odb
  exit
}

# note each net's pins and each cell's master
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
remove_fillers
set pins_before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on extracted parasitics
# A level with partitions routes the repaired nets through congestion, as at global
# routing, and leaves the rest to the detailed router.
set incremental [expr {[info exists ::env(PARTITION_PATTERN)] ? {-allow_congestion} : {}}]
global_route -start_incremental {*}$incremental
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
if {$hold_only} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin -verbose
} else {
  repair_design {*}[wire_length_limit] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  remove_rebuffer_chains
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin -verbose
  repair_design {*}[wire_length_limit] -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  split_wide_nets
}

# legalize new and resized cells only
# Unchanged cells are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[displacement_limit]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# drop the wires of every net whose pins changed or moved
set pins_after [net_pins]
set changed 0
dict for {name places} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental {*}$incremental -congestion_report_file $::env(BUILD_DIR)/reports/${eco_stage}_congestion.rpt

# route the changes
set arguments [list -output_drc $::env(BUILD_DIR)/reports/${eco_stage}_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$arguments

# repair antennas
# The trunk's nets are untouchable, which stops the diode insertion (ODB-0373), so they
# are released for it. A diode only adds a little load to a trunk net.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$arguments
}
foreach net $held {
  $net setDoNotTouch 1
}
check_antennas -report_file $::env(BUILD_DIR)/reports/${eco_stage}_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

# fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(BUILD_DIR)/$output.odb
