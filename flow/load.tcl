# Design loading

# Stop on a constraint that matches nothing, so that a stale name never passes quietly.
if {[info commands ::sta::sta_warn_only] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_only
  proc ::sta::sta_warn {id message} {
    if {[string match "* not found*" $message]} {
      ::sta::sta_error $id $message
    }
    ::sta::sta_warn_only $id $message
  }
}

# Once the tree is built, port budgets count from the registers' mean arrival, which
# the constraints find only with clock_tree_built set ahead of them. A second call
# in one session keeps the design already loaded.
proc load_design {database {tree_built 0}} {
  if {[[ord::get_db] getChip] ne "NULL"} {
    return
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Return the wire length limit of the level for repair_design, if it sets one.
proc wire_length_limit {} {
  if {[info exists ::env(MAX_WIRE_LENGTH)]} {
    return [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
  }
  return {}
}

# Return the legalizer's displacement limit of the level, if it sets one.
proc displacement_limit {} {
  if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
    return [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
  }
  return {}
}
