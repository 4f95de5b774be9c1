# Clock tree walk

# Walk a clock from its source pins along wires and through every cell that
# passes it on (buffers, inverters, gates, muxes), and stop at sinks. A sink
# is a pin that clocks a register, a latch, an SRAM or a partition view.
# The walk fills the array tree with the children, inversion, kind and active
# edge of each pin, the source pins, and the order of the walk, in which every
# pin follows the one that feeds it.
proc walk_clock_tree {clock} {
  global tree
  array unset tree
  set tree(clock) $clock
  set tree(sources) [get_property [get_clocks $clock] sources]
  set tree(order) $tree(sources)
  foreach source $tree(sources) {
    set tree(kind,$source) source
    set tree(invert,$source) 0
    set tree(parity,$source) 0
  }
  if {![llength $tree(sources)]} {
    error "clock $clock has no source pin"
  }

  for {set index 0} {$index < [llength $tree(order)]} {incr index} {
    set pin [lindex $tree(order) $index]
    set tree(children,$pin) {}
    set passes 0
    set clocks 0
    set edge ""
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set arc [$edges next]
        set role [$arc role]
        set next [$arc to_pin]
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          set clocks 1
          set kind [expr {$role eq "Latch En to Q" ? "latch" : "register"}]
          set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
          continue
        }
        if {$role in {setup hold recovery removal}} {
          set clocks 1
          continue
        }
        if {$role ni {wire combinational} || [$arc is_disabled_constant] || ![sta::is_clock $next]} continue
        if {$role eq "combinational"} {
          set passes 1
        }
        set sense [$arc sense]
        if {$sense ni {positive_unate negative_unate}} {
          error "the clock passes [get_full_name $pin] to [get_full_name $next] with sense $sense"
        }
        if {[info exists tree(kind,$next)]} {
          error "the clock reaches [get_full_name $next] twice"
        }
        set tree(kind,$next) node
        set tree(invert,$next) [expr {$sense eq "negative_unate"}]
        set tree(parity,$next) [expr {$tree(parity,$pin) ^ $tree(invert,$next)}]
        lappend tree(children,$pin) $next
        lappend tree(order) $next
      }
      $edges finish
    }

    # classify the sinks
    if {$clocks && !$passes && $tree(kind,$pin) eq "node"} {
      set cell [get_property [$pin instance] ref_name]
      set lib_cell [get_lib_cells -quiet */$cell]
      if {$cell eq "puli_grid"} {
        set tree(kind,$pin) block
      } elseif {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_memory]} {
        set tree(kind,$pin) memory
      } elseif {$edge eq ""} {
        set tree(kind,$pin) checked
      } else {
        set tree(kind,$pin) $kind
      }
      set tree(edge,$pin) [expr {$edge eq "" ? "rise" : $edge}]
    }
  }
}

# list the sinks of the last walk, by kind
proc tree_sinks {{kinds {register latch memory block checked}}} {
  global tree
  set sinks {}
  foreach pin $tree(order) {
    if {$tree(kind,$pin) in $kinds} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# read a clock arrival, and stop where the clock never arrives
proc arrival {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "the clock has no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# Read the latency of a pin's edge: its arrival less the time of the source edge that
# it follows. A lockup latch opens on the falling edge, which leaves the source half a
# period after the rising one, and only the delay of the tree counts.
proc latency {pin side edge} {
  global tree
  set source_edge [expr {$tree(parity,$pin) ? [dict get {rise fall fall rise} $edge] : $edge}]
  return [expr {[arrival $pin $side $edge] - [sta::time_sta_ui [[sta::find_clock $tree(clock)] time $source_edge]]}]
}

# Largest insertion delay from the clock's source pin to a sink: {ns pin}
proc tree_insertion {sinks} {
  global tree
  set worst {-1e30 ""}
  foreach pin $sinks {
    set late [latency $pin max $tree(edge,$pin)]
    if {$late > [lindex $worst 0]} {
      set worst [list $late $pin]
    }
  }
  return $worst
}

# Largest skew among the sinks: {ns late_pin early_pin}
# A pair's skew is the late arrival at one sink less the early arrival at the
# other, less the difference of late and early arrival at the last pin that
# both paths share. That is OpenSTA's clock reconvergence pessimism, so the
# 5% derates count only on the unshared part of each path. Each pin carries
# the latest and earliest sink arrival below it for each edge at that pin.
proc tree_skew {sinks} {
  global tree
  set member [dict create]
  foreach pin $sinks {
    dict set member $pin 1
  }
  set best {-1e30 "" ""}
  foreach pin [lreverse $tree(order)] {
    set below($pin) {}
    if {[dict exists $member $pin]} {
      set edge $tree(edge,$pin)
      set below($pin) [dict create $edge [list [latency $pin max $edge] $pin [latency $pin min $edge] $pin]]
      continue
    }
    set merged {}
    foreach child $tree(children,$pin) {
      set times {}
      dict for {edge values} $below($child) {
        if {$tree(invert,$child)} {
          set edge [dict get {rise fall fall rise} $edge]
        }
        dict set times $edge $values
      }
      unset below($child)

      # pair the child's sinks with those already seen below this pin
      dict for {edge_a values_a} $merged {
        lassign $values_a late_a late_pin_a early_a early_pin_a
        dict for {edge_b values_b} $times {
          lassign $values_b late_b late_pin_b early_b early_pin_b
          set credit 0.0
          if {$edge_a eq $edge_b} {
            set credit [expr {[arrival $pin max $edge_a] - [arrival $pin min $edge_a]}]
          }
          if {$late_a - $early_b - $credit > [lindex $best 0]} {
            set best [list [expr {$late_a - $early_b - $credit}] $late_pin_a $early_pin_b]
          }
          if {$late_b - $early_a - $credit > [lindex $best 0]} {
            set best [list [expr {$late_b - $early_a - $credit}] $late_pin_b $early_pin_a]
          }
        }
      }

      # keep the latest and earliest arrival for each edge
      dict for {edge values} $times {
        if {![dict exists $merged $edge]} {
          dict set merged $edge $values
          continue
        }
        lassign [dict get $merged $edge] late late_pin early early_pin
        lassign $values other_late other_late_pin other_early other_early_pin
        if {$other_late > $late} {
          set late $other_late
          set late_pin $other_late_pin
        }
        if {$other_early < $early} {
          set early $other_early
          set early_pin $other_early_pin
        }
        dict set merged $edge [list $late $late_pin $early $early_pin]
      }
    }
    set below($pin) $merged
  }
  if {[lindex $best 1] eq ""} {
    error "fewer than two sinks to compare"
  }
  return $best
}
