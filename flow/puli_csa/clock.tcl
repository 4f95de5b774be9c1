# Top level clock trees

source $::env(PROJECT_ROOT)/flow/macro_clocks.tcl
set block [ord::get_db_block]

# take the FIFO bank clocks off the trees
set bank_clocks [detach_sram_clocks]

# build the core clock trunk
# The trunk script places the five regional gates and the buffers above them and leaves
# them fixed and untouched. It sets its own wire estimate, which is undone here.
source $::env(PROJECT_ROOT)/flow/puli_csa/clock_trunk.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# estimate clock wires on the upper layers
# The tree's upper levels route on Metal4 and Metal5, and the platform's thinner
# clock wire made the dispatch branch about 1 ns late against the partitions.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

# find the nets that still need a tree
# These are the clock nets of registers that the trunk left free: the dispatch and
# ungated branches of clk_core and the roots of clk_acq and clk_fab.
set tree_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [[[$iterm getInst] getMaster] isBlock]} continue
  dict set tree_nets [$net getName] 1
}
set tree_nets [lsort [dict keys $tree_nets]]
puts "Clock trees for: [join $tree_nets {, }]"

# build the trees
# Leaves take at most six sinks, so that a FIFO bank's clock pin still fits under the
# fanout limit of eight on the leaf of its own flops.
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets

# split tree levels over the fanout limit
split_wide_nets

# hang each FIFO bank on the leaves of its own flops
attach_sram_clocks $bank_clocks

# balance the dispatch and ungated branches against the partition taps
source $::env(PROJECT_ROOT)/flow/puli_csa/clock_trunk_balance.tcl

# let repair reach the gates' enables
# The regional gates stay fixed in place, but the repairs must be free to buffer the nets
# into their enable and scan enable pins, which they refuse on an untouchable cell.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    $inst setDoNotTouch 0
  }
}
