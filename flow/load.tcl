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

# Return whether a cell is a buffer that setup repair added as a rebuffer.
proc is_rebuffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# Return the input pins on a net.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take out every chain of rebuffers, each driving only the next, that is at least as long
# as the level's REBUFFER_CHAIN_LENGTH. Setup repair can string a dozen of them on a side
# path, and the main path through them then pays for every one.
proc remove_rebuffer_chains {} {
  if {![info exists ::env(REBUFFER_CHAIN_LENGTH)]} {
    return
  }
  set names {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [is_rebuffer [$driver getInst]] && [llength [net_loads $input]] == 1} continue
    set chain [list $inst]
    while {1} {
      set loads [net_loads [[[lindex $chain end] findITerm X] getNet]]
      if {[llength $loads] != 1 || ![is_rebuffer [[lindex $loads 0] getInst]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    if {[llength $chain] >= $::env(REBUFFER_CHAIN_LENGTH)} {
      lappend names {*}[lmap cell $chain {$cell getName}]
      incr count
    }
  }
  puts "Rebuffer chains of $::env(REBUFFER_CHAIN_LENGTH) cells or more: $count, [llength $names] cells"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}
