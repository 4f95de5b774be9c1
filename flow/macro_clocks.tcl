# SRAM clock pins on the register tree

# The tree builder puts SRAMs on a macro tree of their own, clocked apart from the flops
# that feed and capture them. Their clock pins therefore leave the clock net before the
# tree is built and join a leaf of their own port's flops afterwards.

# Take every SRAM clock pin off its net, and return each pin with the port whose flops
# it joins later. An SRAM whose two ports share one clock keeps both pins with the read
# port's capture flops, which sit next to its pins.
proc detach_sram_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set read [$inst findITerm A_CLK]
    set write [$inst findITerm B_CLK]
    set shared [expr {[$read getNet] eq [$write getNet]}]
    foreach iterm [list $read $write] port [list A [expr {$shared ? "A" : "B"}]] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        lappend pins [list $iterm $port]
      }
    }
  }
  return $pins
}

# Return the flops of one SRAM port: those that its read data reaches and those that reach
# its address, data and enables, through logic but not through other flops.
proc port_flops {inst port} {
  set name [$inst getName]
  set flops {}
  set outputs [get_pins -quiet $name/${port}_DOUT*]
  if {[llength $outputs]} {
    lappend flops {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  set inputs [get_pins -quiet [list $name/${port}_ADDR* $name/${port}_DIN* $name/${port}_MEN]]
  lappend flops {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  set found {}
  foreach cell $flops {
    set db_inst [sta::sta_to_db_inst $cell]
    if {[$db_inst getMaster] eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    set clock [$db_inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict set found [$db_inst getName] $db_inst
  }
  return [dict values $found]
}

# Hang each pin on the leaf that clocks most of its port's flops and still has room for it
# under the fanout limit of eight.
proc attach_sram_clocks {pins} {
  foreach pin $pins {
    lassign $pin iterm port
    set inst [$iterm getInst]
    set leaves {}
    foreach flop [port_flops $inst $port] {
      dict incr leaves [[$flop findITerm CLK] getNet]
    }
    set best ""
    set most 0
    dict for {leaf count} $leaves {
      if {$count > $most && [llength [$leaf getITerms]] <= 8} {
        set best $leaf
        set most $count
      }
    }
    if {$best eq ""} {
      error "no leaf with room clocks the flops of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s with %d of its port's flops, %d sinks" [$inst getName] [[$iterm getMTerm] getName] \
      [$best getName] $most [expr {[llength [$best getITerms]] - 1}]]
  }
}
