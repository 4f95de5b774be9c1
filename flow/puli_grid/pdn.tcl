# Grid partition power grid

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

# cell rails and supply pins
# TopMetal1 straps are the partition's supply pins, joined to the rails by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# bank straps
# Metal5 crosses the banks' upright Metal4 supply pins and meets the TopMetal1 straps above.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [[$inst getMaster] getName]
  }
}
define_pdn_grid -name banks -macro -cells [lsort -unique $banks] -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 2
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# keep supply pins on TopMetal1
source $::env(PROJECT_ROOT)/flow/supply_pins.tcl
keep_supply_pins TopMetal1

# check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD_DIR)/2_3_pdn.odb
