#!/usr/bin/env tclsh
# Scan shift simulation

# A netlist may be given as Verilog or as an OpenROAD database, from which it is written.
set usage "usage: scan_shift_sim.tcl -level puli_grid|puli_csa -netlist FILE.v|FILE.odb -chains REPORT -work DIR\
\[-partition FILE.v|FILE.odb -partition_chains REPORT\]"
set options [dict create -level "" -netlist "" -chains "" -work "" -partition "" -partition_chains ""]
foreach {key value} $argv {
  if {![dict exists $options $key] || $value eq ""} {
    puts stderr $usage
    exit 2
  }
  dict set options $key $value
}
foreach key {-level -netlist -chains -work} {
  if {[dict get $options $key] eq ""} {
    puts stderr $usage
    exit 2
  }
}
fconfigure stdout -buffering line
set level [dict get $options -level]
set top [expr {$level eq "puli_csa"}]
if {$top && ([dict get $options -partition] eq "" || [dict get $options -partition_chains] eq "")} {
  puts stderr "the top needs the partition netlist and its chain report"
  exit 2
}
set script_dir [file dirname [file normalize [info script]]]
set work [file normalize [dict get $options -work]]
file mkdir $work

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Read chain lengths from the stitching report, keyed by scan port bit.
proc read_chains {report} {
  set chains {}
  foreach line [split [read_file $report] "\n"] {
    if {![string match "chain *" $line]} continue
    if {![regexp {^chain scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) } $line -> in out flops]} {
      fail "unreadable line in $report: $line"
    }
    if {$in != $out} {
      fail "chain from scan_in\[$in\] ends on scan_out\[$out\]"
    }
    dict set chains $in $flops
  }
  if {![dict size $chains]} {
    fail "no chains in $report"
  }
  return $chains
}

puts "Scan shift simulation of $level"

# collect the chain lengths
set lengths [read_chains [dict get $options -chains]]
if {$top} {
  set partition [read_chains [dict get $options -partition_chains]]
  for {set k 0} {$k < 4} {incr k} {
    foreach bit {0 1} {
      if {![dict exists $partition $bit]} {
        fail "partition report has no chain $bit"
      }
      dict set lengths [expr {2 * $k + $bit}] [dict get $partition $bit]
    }
  }
}
set chain_count [expr {$top ? 12 : 2}]
set plusargs {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
  if {![dict exists $lengths $bit]} {
    fail "no length for chain $bit"
  }
  puts "  chain $bit: [dict get $lengths $bit] flops"
  lappend plusargs +length$bit=[dict get $lengths $bit]
}

# derive simulation views of the kit cells
# Icarus cannot parse the timing blocks of the kit models, so they are dropped and the
# delayed copies of the inputs that they drive become the inputs themselves. Flops and
# latches get a 0.1 ns clock-to-output delay, because the clock tree is simulated without
# delay and a flop must not see its neighbour's new value on the same edge.
set cells_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set text [read_file $cells_dir/sg13g2_stdcell.v]
set lines {}
set skipping 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*specify\s*$} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    lappend lines $line
  }
  if {[regexp {^\s*endspecify\s*$} $line]} {
    set skipping 0
  }
}
if {$skipping} {
  fail "unterminated specify block in the cell models"
}
set models {}
foreach module [regexp -all -inline {\nmodule .*?\nendmodule} "\n[join $lines "\n"]"] {
  regsub -all {\mdelayed_} $module {} module
  if {[regexp {ihp_(dff|latch)} $module]} {
    regsub -all {buf \((Q|Q_N),} $module {buf #0.1 (\1,} module
  }
  lappend models $module
}
set cells $work/sg13g2_stdcell_sim.v
set channel [open $cells w]
puts $channel "`timescale 1ns/10ps"
puts $channel [join $models "\n\n"]
close $channel
puts "Cell models: [llength $models] from $cells_dir"

# write netlists from databases
# A net that shares its name with an instance is not legal Verilog, so it is renamed here
# and counted, which leaves the database as it is.
set netlists {}
foreach key {-netlist -partition} {
  set source [dict get $options $key]
  if {$source eq ""} continue
  set source [file normalize $source]
  if {[file extension $source] eq ".odb"} {
    set netlist $work/[file rootname [file tail $source]]_[string trimleft $key -].v
    set script $work/write_netlist.tcl
    set channel [open $script w]
    puts $channel [string map [list @SOURCE@ $source @NETLIST@ $netlist] {
      read_db @SOURCE@
      set block [ord::get_db_block]
      set renamed 0
      foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
          $net rename [$net getName]_net
          incr renamed
        }
      }
      puts "Renamed nets: $renamed"
      write_verilog @NETLIST@
    }]
    close $channel
    puts "Writing $netlist"
    if {[catch {exec openroad -no_init -exit $script 2>@1} output]} {
      puts $output
      fail "cannot write the netlist of $source"
    }
    foreach line [split $output "\n"] {
      if {[regexp {^Renamed nets: (\d+)} $line -> renamed] && $renamed > 0} {
        puts "Warning: $renamed nets of $source share an instance name and are renamed"
      }
    }
    set source $netlist
  }
  lappend netlists $source
}

# find the SRAM models
set srams {}
foreach netlist $netlists {
  foreach {match name} [regexp -all -inline -line {^\s*(RM_IHPSG13_\w+)\s} [read_file $netlist]] {
    dict set srams $name 1
  }
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sram_files {}
foreach name [dict keys $srams] {
  lappend sram_files $sram_dir/$name.v
}
if {[llength $sram_files]} {
  lappend sram_files $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
}
puts "SRAM models: [join [dict keys $srams]]"

# compile
set defines [list -DFUNCTIONAL]
if {$top} {
  lappend defines -DSCAN_TOP
}
set image $work/scan_shift_sim.vvp
puts "Compiling with Icarus"
if {[catch {exec iverilog -g2012 {*}$defines -s scan_shift_sim -o $image $script_dir/scan_shift_sim.v \
    {*}$netlists $cells $cells_dir/sg13g2_udp.v {*}$sram_files 2>@1} output]} {
  puts $output
  fail "compilation failed"
}
foreach line [split $output "\n"] {
  if {[string match "*error*" [string tolower $line]]} {
    puts $line
  }
}

# shift
set log [open $work/scan_shift_sim.log w]
set result ""
set pipe [open "|vvp -n $image $plusargs 2>@1" r]
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
  if {[string match "SCAN SHIFT *" $line] || [string match "FAIL *" $line]} {
    set result $line
  }
}
close $log
if {[catch {close $pipe} message]} {
  fail "vvp stopped: $message"
}
if {$result ne "SCAN SHIFT PASS"} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
