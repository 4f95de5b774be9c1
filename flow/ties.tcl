# Tie cell sharing

# Synthesis leaves one tie cell for each constant. Each copy made here drives at most eight
# pins that lie next to each other, which keeps the tied SRAM inputs within the fanout limit.
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set name [$tie getName]_[expr {$first / 8}]
    set copy [odb::dbInst_create $block [$tie getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_level]
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
}
