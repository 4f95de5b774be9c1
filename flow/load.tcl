# Design loading

# Stop on a constraint that matches nothing, so that a stale name never passes quietly.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "* not found*" $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_only $id $message
}

proc load_design {database} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
