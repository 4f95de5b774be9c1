# Regional gate enables in one cycle

# record each timing exception as the mode's constraints are read
# OpenSTA reads each calling frame as a list to find the SDC line, so the
# wrapper's body must stay a plain list (no {*}).
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    lappend ::exceptions [list %1$s [resolve_objects $args]]
    uplevel 1 [linsert $args 0 ::recorded_%1$s]
  } $command]
}

# Name each object of an exception's arguments as kind:name, so that a pattern
# and an object given by a query compare alike.
proc resolve_objects {words} {
  set resolved {}
  set option ""
  foreach word $words {
    if {[string match -* $word] && ![string is double $word]} {
      set option $word
      continue
    }
    foreach item $word {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        set kind [dict get {Pin pin Instance inst Net net Clock clock Port pin LibertyCell lib_cell LibertyPort lib_pin} $type]
        set name [expr {$kind in {clock lib_cell lib_pin} ? [get_name $item] : [get_full_name $item]}]
        dict lappend resolved $option $kind:$name
        continue
      }
      foreach {kind query} {clock get_clocks inst get_cells pin get_pins pin get_ports net get_nets lib_cell get_lib_cells} {
        foreach object [$query -quiet $item] {
          set name [expr {$kind in {clock lib_cell} ? [get_name $object] : [get_full_name $object]}]
          dict lappend resolved $option $kind:$name
        }
      }
    }
  }
  return $resolved
}

source $::env(PROJECT_ROOT)/scripts/timing_session.tcl
puts "Read [llength $exceptions] timing exceptions in $mode"

set failures 0
proc judge {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

# tell whether an exception names the path's start, end or clock, or a pin, net or cell on it
proc covers {exception facts} {
  lassign $exception command objects
  if {$command eq "set_disable_timing"} {
    foreach object [concat {*}[dict values $objects]] {
      if {$object in [dict get $facts any]} {
        return 1
      }
    }
    return 0
  }
  dict for {option names} $objects {
    set part [string map {-rise_ - -fall_ -} $option]
    if {$part ni {-from -to -through}} continue
    set match 0
    foreach name $names {
      if {$name in [dict get $facts $part]} {
        set match 1
      }
    }
    if {!$match} {
      return 0
    }
  }
  return 1
}

# read the launch and capture edge times from the path report
proc edge_times {from to side} {
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay $side -format full_clock -digits 4
  set report [sta::redirect_string_end]
  set times [regexp -all -inline {\n\s+\S+\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)} $report]
  if {[llength $times] != 4} {
    error "no launch and capture edge in the report of the path to $to:\n$report"
  }
  return [list [lindex $times 1] [lindex $times 3]]
}

# find the five regional gates
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] != 5} {
  error "[llength $gates] regional gates, expected 5"
}
set side [expr {[string match fast* $corner] ? "min" : "max"}]
set starts {}

foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/GATE]
  set ends [find_timing_paths -to $pin -path_delay $side]
  if {[llength $ends] != 1} {
    set named [lsearch -all -inline -regexp $exceptions "(inst:$name|pin:$name/GATE)\\M"]
    judge 0 "$name: no timed path reaches its GATE pin[join [lmap text $named {string cat {, see } [join $text]}] {}]"
    continue
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [[$path start_path] pin]
  set flop [$start instance]
  lappend starts [get_full_name $flop]

  # collect what an exception could name
  set pins [lmap item [$path pins] {get_full_name $item}]
  set insts [lsort -unique [lmap item [$path pins] {get_full_name [$item instance]}]]
  set nets {}
  foreach item [$path pins] {
    set net [$item net]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets net:[get_full_name $net]
    }
  }
  set lib_cells [lsort -unique [lmap item [$path pins] {
    expr {[$item is_top_level_port] ? "" : "lib_cell:[get_property [$item instance] ref_name]"}
  }]]
  set through [concat [lmap item $pins {string cat pin: $item}] [lmap item $insts {string cat inst: $item}] $nets]
  set clock clock:[get_name [$end target_clk]]
  set facts [dict create \
    -from [list $clock inst:[get_full_name $flop] {*}[lmap item [get_pins -of_objects $flop] {string cat pin: [get_full_name $item]}]] \
    -to [list $clock inst:$name pin:$name/GATE] \
    -through $through \
    any [concat $through $lib_cells]]
  set covered {}
  foreach exception $exceptions {
    if {[covers $exception $facts]} {
      lappend covered [string range [join $exception] 0 200]
    }
  }
  if {[llength $covered]} {
    judge 0 "$name: exceptions cover the enable from [get_full_name $flop]: [join $covered {; }]"
  } else {
    judge 1 "$name: no exception covers the enable from [get_full_name $flop]"
  }

  # judge slack only in the functional mode
  # Take every figure from the path before the next report, which frees it.
  if {$mode ne "func"} continue
  set check [$end check_role]
  set plain [expr {![$end is_path_delay] && ![$end is_unconstrained] && $check eq [dict get {max setup min hold} $side]}]
  set slack [expr {[$end slack] * 1e9}]
  set period [get_property [$end target_clk] period]
  lassign [edge_times $flop $pin $side] launch capture
  set cycles [expr {($capture - $launch) / $period}]
  set one [expr {$side eq "max" ? abs($cycles - 1.0) < 1e-3 : abs($cycles) < 1e-3}]
  judge [expr {$plain && $one}] [format "%s: %s check over %.3f ns from launch to capture" $name $check [expr {$capture - $launch}]]
  judge [expr {$slack >= 0.0}] [format "%s: %s slack %.3f ns at %s" $name $check $slack $corner]
}

# list the enable flops
# The five enables are equal in function, so synthesis may merge their flops
# unless told to keep one beside each gate.
set flops [lsort -unique $starts]
puts "Enable flops: [llength $flops] for [llength $starts] gates ([join $flops {, }])"
if {[llength $flops] < [llength $starts]} {
  puts "NOTE: gates share an enable flop"
}
if {$estimated} {
  puts "NOTE: the slacks above rest on parasitics estimated from placement"
}
exit [expr {$failures ? 1 : 0}]
