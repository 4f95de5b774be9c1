# Timing session for the project checks

# Stop on a constraint that matches nothing, so that a stale name never passes quietly.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "* not found*" $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_only $id $message
}

set scope $::env(CHECK_SCOPE)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set design [dict get {grid puli_grid top puli_csa flat puli_csa} $scope]
puts "Loading $scope ($design) at $corner in $mode"

# read libraries and netlists
# The top alone sees each partition through its timing view, the flat block through its netlist.
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
if {$scope eq "top"} {
  read_liberty $::env(GRID_LIB_$corner)
}
if {$scope in {grid flat}} {
  read_verilog $::env(GRID_NETLIST)
}
if {$scope in {top flat}} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $design

# list the parasitics, one file for each partition copy in the flat block
set views [expr {$scope eq "grid" ? $::env(GRID_VIEWS) : $::env(TOP_VIEWS)}]
set parasitics [list $views {}]
if {$scope eq "flat"} {
  foreach inst [get_cells -filter "ref_name == puli_grid" *] {
    lappend parasitics $::env(GRID_VIEWS) [get_full_name $inst]
  }
  if {[llength $parasitics] != 10} {
    error "the flat block holds [expr {[llength $parasitics] / 2 - 1}] partition copies, not 4"
  }
}
set estimated 0
foreach {folder path} $parasitics {
  if {[file exists $folder/parasitics/source.txt]} {
    set estimated 1
  }
}
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "none"} {
  set parasitics {}
  puts "No parasitics are read: the result depends on connections only"
} elseif {$estimated} {
  puts "NOTE: parasitics are estimated from placement, so every figure below is an estimate"
} else {
  puts "Parasitics are extracted from the routed layout"
}

# Tie nets share their cell's name, so the reader takes their inner nodes for pins.
proc is_tie_net {name} {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach pin $drivers {
    if {![string match sg13g2_tie* [get_property [$pin instance] ref_name]]} {
      return 0
    }
  }
  return [expr {[llength $drivers] > 0}]
}

# read each level's parasitics
# A flat layout keeps slashes inside names, and sta splits an unescaped slash
# into hierarchy. Each file is therefore read from a copy with every slash escaped.
set copies $::env(CHECK_OUT)/spef
file mkdir $copies
foreach {folder path} $parasitics {
  set spef $folder/parasitics/$corner.spef
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  set copy $copies/[regsub -all {[^A-Za-z0-9]+} [file normalize $spef] _]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
    exec sed -e {/^\*DIVIDER/!{s#\\/#/#g;s#/#\\/#g}} -e {s#^\*DIVIDER .*#*DIVIDER /#} $spef > $copy.[pid]
    file rename -force $copy.[pid] $copy
  }
  sta::redirect_string_begin
  set failed [catch {
    if {$path eq ""} {
      read_spef $copy
    } else {
      read_spef -path $path $copy
    }
  } message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "reading $spef: $message"
  }
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  set ties {}
  foreach line [split $log \n] {
    if {$line eq ""} continue
    if {[regexp {^Warning 1652: .* pin (\S+):\d+ not found\.$} $line -> net]} {
      if {![dict exists $ties $net]} {
        dict set ties $net [is_tie_net $prefix$net]
      }
      if {[dict get $ties $net]} continue
    }
    error "unexpected message while reading $spef: $line"
  }
  puts "Read $spef[expr {$path eq "" ? "" : " for $path"}], [dict size $ties] tie nets left unannotated"
}

# check that every driver with loads is annotated
# Only dangling drivers and tie cells may stay without parasitics.
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the annotation report names $name, which is no pin"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

if {[llength $parasitics]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [split [sta::redirect_string_end] \n]
  set section ""
  set missing 0
  foreach line $report {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} continue
    if {[regexp {^ (\S+)$} $line -> name]} {
      set cell [expr {[get_pins -quiet $name] eq "" ? "" : [get_property [[get_pins $name] instance] ref_name]}]
      if {[string match sg13g2_tie* $cell]} continue
      if {$section eq "unannotated" && ![has_loads $name]} continue
      puts "unannotated driver: $name"
      incr missing
    } elseif {[regexp {^  \S+$} $line] || $line eq ""} {
      continue
    } else {
      error "unparsed line in the annotation report: $line"
    }
  }
  if {$missing} {
    error "$missing drivers with loads have no parasitics"
  }
}

# read the mode's constraints with propagated clocks
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
