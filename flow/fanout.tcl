# Fanout limit

# Return the nets that drive more than the Liberty's eight loads, antenna diodes aside as
# at sign-off. Partition pins count as loads here, though the timer gives them no fanout.
proc fanout_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [fanout_loads $net]] > 8} {
      lappend misses [$net getName]
    }
  }
  return $misses
}

# Return the load pins of a net that count against its fanout.
proc fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split every net over the limit into equal groups of loads, each behind a buffer of its
# own, west to east. Every load then sees one more stage, so a clock net stays balanced.
# Loads on untouchable cells, such as the regional gates, stay where they are.
# The repairs leave such nets alone when a load is a partition pin, or when the tree
# builder left a level without buffers.
proc split_wide_nets {} {
  set block [ord::get_db_block]
  foreach name [fanout_misses] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [fanout_loads $net] {
      if {[[$iterm getInst] isDoNotTouch]} continue
      set box [$iterm getBBox]
      lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set cell sg13g2_buf_4
    if {[$net getSigType] eq "CLOCK"} {
      set cell [[[[$net getFirstOutput] getInst] getMaster] getName]
    }
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set buffer split_[regsub -all {[^A-Za-z0-9]+} $name _]_$group
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $buffer]
      set output [odb::dbNet_create $block ${buffer}_net]
      $output setSigType [$net getSigType]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $output
      set x 0
      set y 0
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      $inst setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $inst setPlacementStatus PLACED
    }
    puts "Split $name into $groups groups of at most $size loads"
  }
}
