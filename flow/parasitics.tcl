# Extracted parasitics

# Extract the routed layout with the kit's nominal rules and write a copy for each corner,
# with capacitance scaled to the kit's spread as at sign-off: 1.12 at the slow corner and
# 0.88 at the fast one.
proc write_extracted {spef} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel

  # The netlist is flat, so a slash belongs to a name. The divider becomes a bar, or the
  # reader would look for a module at each slash.
  set text [regsub {\*DIVIDER /} $text {*DIVIDER |}]
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set channel [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
  }
}

# Read the copy of each corner in this session.
proc read_extracted {spef} {
  sta::set_path_divider |
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  sta::set_path_divider /
}
