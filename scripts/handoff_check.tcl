# Hand-off views in a fresh timer

set folder $::env(HANDOFF_DIR)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures 0
puts "Checking $level in $mode at the $corner corner from $folder"

# Print a miss and count it.
proc miss {message} {
  puts "MISS $message"
  incr ::failures
}

# count every name that matches nothing
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    miss "constraint matches nothing: $message"
  }
  ::sta::sta_warn_only $id $message
}

# read the kit's cells and the partition model of this corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$level eq "puli_csa"} {
  read_liberty $folder/puli_grid/puli_grid_$corner.lib
}

# read the netlist, constraints and parasitics
# The constraints come before the parasitics, because a port load set after the SPEF
# is timed without the port's wire. The driving cells are dropped, since the timing
# models were written for a sharp edge at every pin.
read_verilog $folder/$level/$level.v
link_design $level
proc set_driving_cell {args} {}
read_sdc $folder/$level/${level}_$mode.sdc
read_spef $folder/$level/${level}_$corner.spef

# read the timing model of this mode and corner
# The partition's models are those the top was built with, in func alone, so only the
# top has a model for shift.
set model ""
if {$mode eq "func"} {
  set model $folder/$level/${level}_$corner.lib
} elseif {$level eq "puli_csa"} {
  set model $folder/$level/${level}_${mode}_$corner.lib
}
if {$model ne ""} {
  read_liberty $model
}

# check the parasitics
# A driver without a net, or whose net has no load, carries no timing and is passed over.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {![llength $loads] && ![llength $outputs]} continue
  if {$section eq "unannotated"} {
    miss "net [get_full_name $net] has no parasitics"
    incr unannotated
  } else {
    miss "net [get_full_name $net] has parasitics for part of its pins"
    incr partial
  }
}
puts "Nets without parasitics: $unannotated, partly annotated: $partial"

# check the endpoints
# An endpoint that set_max_delay alone times counts as constrained, as in the flow.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_output_delay}
set unconstrained 0
set names {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set names $name 1
  }
}
foreach name [dict keys $names] {
  set endpoint [get_ports -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_pins $name]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]]} continue
  if {![llength [find_timing_paths -to $endpoint -path_delay max -unconstrained]]} continue
  miss "endpoint $name is unconstrained"
  incr unconstrained
}
puts "Unconstrained endpoints: $unconstrained"

# Return the arcs of a timing model, each a dict of its pin, the pin's capacitance, the
# clock pin, the type, and per edge a constraint or the delays at the table's loads.
proc model_arcs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set arcs {}
  set pin ""
  set capacitance 0.0
  set arc {}
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group name]} {
      if {[llength $arc]} {
        lappend arcs $arc
      }
      set arc {}
      set pin [expr {$group eq "pin" ? $name : ""}]
      set capacitance 0.0
      continue
    }
    if {$pin ne "" && ![llength $arc] && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance]} continue
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      if {[llength $arc]} {
        lappend arcs $arc
      }
      set arc [dict create pin $pin capacitance $capacitance clock "" type "" loads {}]
      continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      dict set arc clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "$file: pin $pin has a $template constraint, which this check cannot read"
      }
      set table $edge
    } elseif {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge template]} {
      set table $edge
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      dict set arc loads [split [string map {" " ""} $values] ","]
    } elseif {$table ne "" && [regexp {^\s*index_2\(} $line]} {
      error "$file: pin $pin has a table of two variables, which this check cannot read"
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      dict set arc $table [split [string map {" " ""} $values] ","]
      set table ""
    }
  }
  if {[llength $arc]} {
    lappend arcs $arc
  }
  return $arcs
}

# Return a delay table at a load as the timer reads it, by linear interpolation, and the
# error of that interpolation, estimated from the curvature of three neighbouring points.
proc table_at {loads values load} {
  set count [llength $loads]
  set index 0
  while {$index < $count - 2 && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $loads $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  set linear [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  set first [expr {min($index, $count - 3)}]
  lassign [lrange $loads $first [expr {$first + 2}]] a b c
  lassign [lrange $values $first [expr {$first + 2}]] ya yb yc
  set curve [expr {(($yc - $yb) / ($c - $b) - ($yb - $ya) / ($b - $a)) / ($c - $a)}]
  return [list $linear [expr {abs($curve * ($load - $x0) * ($load - $x1))}]]
}

# Return the worst port timing of the netlist for one model arc and edge in ns, as the
# model states it: an input's setup or hold against the clock pin's edge, an output's
# delay after that edge. An output also returns the delay of the wire from its driver.
# Nothing is returned when no path gives the timing.
proc netlist_timing {port clock type edge} {
  set values {}
  set wire 0.0
  if {$type eq "rising_edge"} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max]
    foreach end $ends {
      lappend values [expr {[$end data_arrival_time] * 1e9}]
    }
    if {[llength $ends]} {
      set driver [lindex [[[lindex $ends 0] path] pins] 1]
      set wire [expr {[get_property [sta::get_port_pin $port] arrival_max_$edge] - [get_property $driver arrival_max_$edge]}]
    }
  } elseif {$type eq "setup_rising"} {
    foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max] {
      lappend values [expr {([$end data_arrival_time] + [$end margin] - [$end target_clk_delay]) * 1e9}]
    }
  } else {
    foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min] {
      lappend values [expr {([$end target_clk_delay] + [$end margin] - [$end data_arrival_time]) * 1e9}]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::max {*}$values] $wire]
}

if {$model eq ""} {
  puts "No timing model of $level is handed off for $mode"
} else {

  # time the netlist as the model was written
  # write_timing_model leaves out the derates and the clock uncertainty, so the netlist
  # is timed without them here.
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }

  # sort the model's arcs by clock
  set arcs {}
  foreach arc [model_arcs $model] {
    set type [dict get $arc type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} continue
    if {$type ni {setup_rising hold_rising rising_edge}} {
      error "$model: pin [dict get $arc pin] has a $type arc, which this check cannot compare"
    }
    if {![dict exists $clock_of [dict get $arc clock]]} {
      miss "the model times [dict get $arc pin] against [dict get $arc clock], which carries no clock in $mode"
      continue
    }
    dict lappend arcs [dict get $clock_of [dict get $arc clock]] $arc
  }
  if {![dict size $arcs]} {
    miss "[file tail $model] has no arc to compare"
  }

  # Allow each arc what the model simplifies. The model and the netlist are timed by one
  # timer on the same parasitics, but the model lumps each output's port net into the
  # pin's capacitance, which drops the wire delay from the driver to the pin, and a timer
  # reads its delay tables by linear interpolation. An output arc is allowed that wire
  # delay and the interpolation error that the table's curvature gives at the load. Every
  # arc is allowed 2 ps more for rounding, above the 1.6 ps by which arcs free of both
  # simplifications differed at most on release 1.0 (recovery arcs of the reset pins).
  set base_tolerance 0.002

  # compare every arc with the netlist, one clock at a time
  # Each port of the clock gets a zero delay on it alone, so that every path starts or
  # ends at that clock's edge.
  set differences {}
  dict for {clock list} $arcs {
    foreach arc $list {
      set port [get_ports [dict get $arc pin]]
      if {[dict get $arc type] eq "rising_edge"} {
        unset_output_delay $port
        set_output_delay 0 -clock $clock $port
      } else {
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
      }
    }
    foreach arc $list {
      set name [dict get $arc pin]
      set port [get_ports $name]
      set type [dict get $arc type]
      foreach edge {rise fall} {
        set timing [netlist_timing $port $clock $type $edge]
        if {![dict exists $arc $edge]} {
          if {[llength $timing]} {
            miss "$name $type $edge: the netlist has a path that the model leaves out"
          }
          continue
        }
        if {![llength $timing]} {
          miss "$name $type $edge: the model has an arc that no path of the netlist gives"
          continue
        }
        lassign $timing netlist wire
        if {$type eq "rising_edge"} {
          if {[llength [dict get $arc loads]] < 3} {
            error "$model: the delay table of $name has fewer than three loads"
          }
          set load [expr {[sta::port_ext_pin_cap $port max] * 1e12 + [dict get $arc capacitance]}]
          lassign [table_at [dict get $arc loads] [dict get $arc $edge] $load] value curve
        } else {
          set value [dict get $arc $edge]
          set curve 0.0
        }
        set difference [expr {$value - $netlist}]
        set tolerance [expr {$base_tolerance + $curve + $wire}]
        if {abs($difference) > $tolerance} {
          miss [format "%s %s %s: model %.4f ns, netlist %.4f ns, %.4f ns apart against a tolerance of %.4f ns" \
            $name $type $edge $value $netlist $difference $tolerance]
        }
        lappend differences [list [expr {abs($difference)}] $difference $tolerance $name $type $edge $clock $value $netlist]
      }
    }
  }
  puts "Arcs compared: [llength $differences]"
  foreach difference [lsort -real -decreasing -index 0 $differences] {
    lassign $difference size difference tolerance name type edge clock value netlist
    puts [format "DIFF %8.4f %8.4f %-20s %-12s %-4s %-8s model %8.4f netlist %8.4f" \
      $difference $tolerance $name $type $edge $clock $value $netlist]
  }
}

puts "Misses: $failures"
