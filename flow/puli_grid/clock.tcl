# Grid partition clock tree

source $::env(PROJECT_ROOT)/flow/macro_clocks.tcl

# take the bank clocks off the tree
set bank_clocks [detach_sram_clocks]

# build the register tree
# Leaves take at most six sinks, so that a bank's clock pin still fits under the fanout
# limit of eight on the leaf of its capture flops.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets

# split tree levels over the fanout limit
split_wide_nets

# hang each bank on the leaf of its own flops
attach_sram_clocks $bank_clocks
