# Top level scan chains

# Bits 0 to 7 belong to the partitions and pass straight through the top.
set scan_chains {
  {scan_in[8] scan_out[8]}
  {scan_in[9] scan_out[9]}
  {scan_in[10] scan_out[10]}
  {scan_in[11] scan_out[11]}
}

# ungated clk_core branch, straight from the root mux
set scan_edge_root u_mux_core/u_cell/X

# first stages of the data and reset synchronisers
set scan_first_stages {*/stage1$* {*/stage1\\\[*}}
