# Grid partition scan chains

set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}

# single clock tree from the clk_core pin
set scan_edge_root clk_core
set scan_first_stages {}
