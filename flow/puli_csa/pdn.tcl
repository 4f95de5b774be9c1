# Top level power grid

source $::env(PROJECT_ROOT)/flow/load.tcl
load_design $::env(BUILD_DIR)/2_2_scan.odb

set block [ord::get_db_block]

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# die straps and strip rails
# TopMetal2 crosses the whole die and forms the block's supply pins. Its straps are 4 um
# wide with 5 um between neighbours, which keeps them clear of the kit's wide-line spacing
# rule (TM2.bR) however long they run side by side.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 5.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their TopMetal1 supply pins meet the die straps above them.
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match $::env(PARTITION_PATTERN) [$inst getName]]} {
    lappend partitions [$master getName]
  } else {
    lappend banks [$master getName]
  }
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $partitions] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO bank straps
# Metal5 crosses the banks' upright Metal4 supply pins and meets the TopMetal1 straps above.
# The halo ends where the rows begin. At the sizing halo of 20 um the two rails nearest
# the banks lost their vias to TopMetal1 and dropped 2.7% over 1,500 um of Metal1.
define_pdn_grid -name banks -macro -cells [lsort -unique $banks] -voltage_domains CORE \
  -halo [list $::env(ROW_HALO) $::env(ROW_HALO) $::env(ROW_HALO) $::env(ROW_HALO)]
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# keep supply pins on TopMetal2
source $::env(PROJECT_ROOT)/flow/supply_pins.tcl
keep_supply_pins TopMetal2

# check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD_DIR)/2_3_pdn.odb
