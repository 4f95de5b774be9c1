# Fire control ECO

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(ECO_START)/6_final.odb 1
source $::env(PROJECT_ROOT)/flow/routing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Return a net or a cell of the start database, and stop on a name that has gone.
# Names are given plain, and the database keeps bus brackets escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc start_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the start database"
  }
  return $net
}

proc start_cell {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Add a cell with its connections. Names that exist already stop the ECO. A new gate is
# named eco_ after its output net, since a net and a cell of one name would break the
# parasitics' pin names.
set added {}
proc add_cell {name master connections} {
  set name [db_name $name]
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: a cell $name exists already"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  dict set ::anchors $inst $::anchor
  return $inst
}

proc add_net {name} {
  set name [db_name $name]
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: a net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Move every input pin on a net, other than those of the given cell, to another net.
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $keep} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# take the register names from the synthesis of the patched RTL
# The flop of FIRE_CONTROL.enable resets to 1, so synthesis keeps it inverted.
set channel [open $::env(BUILD_DIR)/1_synth.v]
set synthesis [read $channel]
close $channel
set registers {
  forward   {_1482_ {\.Q\(fire_control\[1\]\)}}
  enable_n  {_1478_ {\.Q\((_\d+_)\)}}
  copy_forward {{\fire_control_copy[1]$_DFF_PN0_} {\.D\(fire_control\[1\]\)}}
  copy_enable_n {{\fire_control_copy[0]$_DFF_PN1_} {\.Q\((_\d+_)\)}}
}
set modules {forward csa_regs enable_n csa_regs copy_forward csa_fire copy_enable_n csa_fire}
set names {}
foreach {key entry} $registers {
  lassign $entry name pattern
  set module [dict get $modules $key]
  if {![regexp "\nmodule $module\\((.*?)\nendmodule" $synthesis -> text]} {
    error "ECO: the patched synthesis has no module $module"
  }
  set quoted [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $name]
  if {![regexp "sg13g2_dfrbpq_1 ${quoted} +\\((\[^;\]*)\\);" $text -> body] || ![regexp $pattern $body]} {
    error "ECO: the patched synthesis has no register $name in $module as expected"
  }
  dict set names $key [string trimleft $name \\]
}
puts "ECO: registers [dict values $names]"

# record the start
# Each net's pins are noted, so that only nets whose pins change lose their wires.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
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
set pins_before [net_pins]
global_route -start_incremental

# address check of the AHB slave
# The word range 0 to 10 becomes 0 to 11, so the carry term of address bits 3 and 2
# drops out and the check reads bit 4 alone there.
set upper [start_cell u_ahb_slave/_194_]
set address4 [pin_net [start_cell u_ahb_slave/_192_] A]
[$upper findITerm A] disconnect
[$upper findITerm A] connect $address4
set removed {}
foreach name {u_ahb_slave/_193_ u_ahb_slave/_192_ u_ahb_slave/_191_} {
  set inst [start_cell $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal] || [$net isSpecial]} continue
    if {[llength [net_loads $net]]} {
      error "ECO: $name still drives [$net getName]"
    }
    odb::dbNet_destroy $net
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# register FIRE_CONTROL
# Its logic starts beside the register file's read data gate, and the legalizer takes it
# from there.
set anchors {}
set regs_anchor [[[start_net "access_rdata\[0\]"] getFirstOutput] getInst]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [start_net "access_address\[$bit\]"]
}
set anchor $regs_anchor
set forward_q [add_net "fire_control\[1\]"]
set enable_q [add_net u_regs/fire_enable_n]
set decode_high [add_net u_regs/fire_decode_high]
set decode_middle [add_net u_regs/fire_decode_middle]
set decode_low [add_net u_regs/fire_decode_low]
set select [add_net u_regs/fire_select]
set write [add_net u_regs/fire_write]
set wdata0_n [add_net u_regs/fire_wdata_n]
set forward_d [add_net u_regs/fire_forward_next]
set enable_d [add_net u_regs/fire_enable_next_n]

add_cell u_regs/eco_fire_decode_high sg13g2_nor4_1 [list A [lindex $address 9] B [lindex $address 8] \
  C [lindex $address 7] D [lindex $address 6] Y $decode_high]
add_cell u_regs/eco_fire_decode_middle sg13g2_nor3_1 [list A [lindex $address 5] B [lindex $address 4] \
  C [lindex $address 2] Y $decode_middle]
add_cell u_regs/eco_fire_decode_low sg13g2_and3_1 [list A [lindex $address 3] B [lindex $address 1] \
  C [lindex $address 0] X $decode_low]
add_cell u_regs/eco_fire_select sg13g2_and3_1 [list A $decode_high B $decode_middle C $decode_low X $select]
add_cell u_regs/eco_fire_write sg13g2_and4_1 [list A $select B [start_net access] C [start_net access_write] \
  D [start_net "access_strobe\[0\]"] X $write]
add_cell u_regs/eco_fire_wdata_n sg13g2_inv_1 [list A [start_net "access_wdata\[0\]"] Y $wdata0_n]
add_cell u_regs/eco_fire_forward_next sg13g2_mux2_1 [list A0 $forward_q A1 [start_net "access_wdata\[1\]"] S $write \
  X $forward_d]
add_cell u_regs/eco_fire_enable_next sg13g2_mux2_1 [list A0 $enable_q A1 $wdata0_n S $write X $enable_d]

# read path, ORed into the register file's read data at word 11
# Every other address reads 0 in these two bits at word 11, so an OR serves as the mux.
foreach bit {0 1} {
  set old [start_net "access_rdata\[$bit\]"]
  set new [add_net "u_regs/fire_rdata\[$bit\]"]
  if {$bit == 0} {
    set enable_read [add_net u_regs/fire_enable_read]
    add_cell u_regs/eco_fire_enable_read sg13g2_nor2b_1 [list A $enable_q B_N $select Y $enable_read]
    set gate [add_cell "u_regs/eco_fire_rdata_$bit" sg13g2_or2_1 [list A $old B $enable_read X $new]]
  } else {
    set gate [add_cell "u_regs/eco_fire_rdata_$bit" sg13g2_a21o_1 [list A1 $select A2 $forward_q B1 $old X $new]]
  }
  puts "ECO: read data bit $bit, [move_loads $old $new $gate] loads moved"
}

# copies beside the fire logic, and the gate on the crossing
set copy_forward_q [add_net u_fire/fire_control_copy\[1\]]
set copy_enable_q [add_net u_fire/fire_enable_copy_n]
set forward_allowed [add_net u_fire/fire_forward_allowed]
set fire_allowed [add_net u_fire/fire_allowed]
set fire [add_net u_fire/fire]

# The crossing is the input of fire_strobe's flop, which the start took directly from
# the crossing's gate without the buffer that synthesis had put there.
set crossing [pin_net [start_cell u_fire/_0799_] Y]
set crossing_loads [llength [net_loads $crossing]]
set anchor [start_cell u_fire/_0799_]
add_cell u_fire/eco_fire_forward_allowed sg13g2_nand2b_1 [list A_N [start_net u_fire/move_up] B $copy_forward_q \
  Y $forward_allowed]
add_cell u_fire/eco_fire_allowed sg13g2_nor2b_1 [list A $copy_enable_q B_N $forward_allowed Y $fire_allowed]
set fire_gate [add_cell u_fire/eco_fire sg13g2_and2_1 [list A $crossing B $fire_allowed X $fire]]
puts "ECO: crossing $crossing_loads loads, [move_loads $crossing $fire $fire_gate] moved to the fire gate"

# new flops
# Each takes its clock from the nearest flop of its own module on a leaf net that has room
# for one more sink under the kit's fanout limit of 8, and enters that flop's chain just
# ahead of it. Reset and scan enable come from the nearest flops of the module whose nets
# have room in the same way.
set flops [list \
  [dict get $names forward] u_regs $forward_d $forward_q \
  [dict get $names enable_n] u_regs $enable_d $enable_q \
  u_fire/[dict get $names copy_forward] u_fire $forward_q $copy_forward_q \
  u_fire/[dict get $names copy_enable_n] u_fire $enable_q $copy_enable_q]
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Return the nearest scan flop of a module, other than a new one, whose net on a pin has
# fewer than 8 loads.
proc nearest_flop {module pin x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match $module/* [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $::added $inst] >= 0} continue
    if {[clock_sinks [pin_net $inst $pin]] >= 8} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no net on $pin of a $module flop has room"
  }
  return $best
}

set chained {}
foreach {name module d q} $flops {
  if {[string match u_* $name]} {
    set full $name
  } else {
    set full $module/$name
  }
  set reference [expr {$module eq "u_regs" ? $regs_anchor : [start_cell u_fire/_0799_]}]
  lassign [$reference getLocation] x y
  set best [nearest_flop $module CLK $x $y]
  lassign [$best getLocation] x y
  set reset [pin_net [nearest_flop $module RESET_B $x $y] RESET_B]
  set enable [pin_net [nearest_flop $module SCE $x $y] SCE]
  set previous [pin_net $best SCD]
  set anchor $best
  set flop [add_cell $full sg13g2_sdfrbpq_1 [list CLK [pin_net $best CLK] RESET_B $reset SCE $enable \
    SCD $previous D $d Q $q]]
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $q
  lappend chained [$flop getName] [$best getName]
  puts "ECO: $full on [[pin_net $best CLK] getName] ([clock_sinks [pin_net $best CLK]] sinks), [$reset getName] and\
    [$enable getName], ahead of [$best getName]"
}

# place the new cells
# Each cell starts on its anchor, the gates beside the logic that they join and each flop
# on the flop ahead of which it is stitched. Fill cells within reach are taken out, every
# other cell is locked, and the legalizer moves only the new ones into the gaps.
foreach inst $added {
  $inst setLocation {*}[[dict get $anchors $inst] getLocation]
  $inst setPlacementStatus PLACED
}
# A scan flop is 20 um wide, wider than most gaps between the cells, so the reach
# spans a few rows and a few flop widths.
set reach_x [expr {50 * [$block getDbUnitsPerMicron]}]
set reach_y [expr {25 * [$block getDbUnitsPerMicron]}]
set fillers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] fx fy
  foreach new $added {
    lassign [$new getLocation] nx ny
    if {abs($fx - $nx) < $reach_x && abs($fy - $ny) < $reach_y} {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
puts "ECO: $fillers fill cells taken out"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {200 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "ECO: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
global_connect

# route the nets whose pins changed
set pins_after [net_pins]
set changed {}
dict for {name places} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
puts "ECO: [llength $changed] nets to route: [lsort $changed]"
global_route -end_incremental -congestion_report_file $reports/6_0_patch_congestion.rpt
set arguments [list -output_drc $reports/6_0_patch_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$arguments

# repair antennas
# The trunk's nets are released for the diodes, as in the flow's own ECO round.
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
check_antennas -report_file $reports/6_0_patch_antennas.rpt
if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}

# fill the gaps again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# update the chain report
# The shift simulation reads each chain's length, and the order lists show where the
# new flops went.
set channel [open $::env(ECO_START)/reports/3_4_scan_chains.rpt]
set lines [split [read $channel] "\n"]
close $channel
set ahead {}
foreach {flop next} $chained {
  dict lappend ahead $next $flop
}
set output {}
set chain ""
set counts {}
foreach line $lines {
  if {[regexp {^order (\S+)} $line -> chain]} {
    lappend output $line
    continue
  }
  set name [string trim $line]
  if {$chain ne "" && [dict exists $ahead $name]} {
    foreach flop [dict get $ahead $name] {
      lappend output "  $flop"
      dict incr counts $chain
    }
    dict unset ahead $name
  }
  lappend output $line
}
if {[dict size $ahead]} {
  error "ECO: chain report lacks [dict keys $ahead]"
}
set final {}
foreach line $output {
  if {[regexp {^chain (\S+) (\S+) flops (\d+) (.*)$} $line -> in out count rest] && [dict exists $counts $in]} {
    set line "chain $in $out flops [expr {$count + [dict get $counts $in]}] $rest"
  }
  lappend final $line
}
set channel [open $reports/3_4_scan_chains.rpt w]
puts -nonewline $channel [join $final "\n"]
close $channel
dict for {chain count} $counts {
  puts "ECO: chain $chain gained $count flops"
}

# summary
# The list of new cells marks them in the ECO's picture.
set channel [open $reports/6_0_patch_cells.txt w]
puts $channel [join [lmap inst $added {$inst getName}] "\n"]
close $channel
puts "ECO: [llength $added] cells added, [llength $removed] removed ([join $removed {, }]), [llength $changed] nets rerouted"
write_db $::env(BUILD_DIR)/6_0_patch.odb
