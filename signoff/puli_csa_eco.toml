include = "signoff/puli_csa.limits.toml"
design = "eco/design.json"

# fire control ECO on the routed top of release 1.1
# The synthesis of the patched RTL is the reference for equivalence.
[files]
synth = "build/puli_csa_eco/1_synth.v"
odb = "build/puli_csa_eco/6_final.odb"
gds = "build/puli_csa_eco/6_final.gds"

[frozen]
start = "build/puli_csa/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_ahb_slave._191_", "u_ahb_slave._192_", "u_ahb_slave._193_"]
reason = "the three gates of the old address check drive nothing once the check reads address bit 4 alone, and are removed"

# goals from the ECO plan: 4 flops, 12 gates and up to 8 repair buffers added,
# 3 gates of the old address check removed, no cell of the start moved, and the
# nets of the new and rewired pins routed again with their neighbours
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the partition, hardened once and placed four times
[[macro]]
name = "puli_grid"
lef = "build/puli_grid/views/puli_grid.lef"
gds = "build/puli_grid/6_final.gds"
lib = { slow = "build/puli_grid/views/puli_grid_slow.lib", typical = "build/puli_grid/views/puli_grid_typ.lib", fast = "build/puli_grid/views/puli_grid_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/puli_csa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puli_csa_shift.sdc"]

# longest bound on a crossing, the fabric reset's 9 ns budget, the clk_fab tree's 3 ns and 3 ns inside
[timing]
max_delay_ns = 15.0

# scan ports outside shift, and functional ports in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rec_valid", "rec_data*", "drain_ready", "ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*", "ahb_hwdata*", "ahb_hready", "enc_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["rec_ready", "fire_*", "drain_valid", "drain_data*", "drain_last", "ahb_hrdata*", "ahb_hreadyout", "ahb_hresp"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# crossings
# Synthesis merges the top bit of each Gray pointer with the binary pointer's,
# so the FIFO's registers are named by the synchronisers that take them.
[[crossing]]
scheme = "synchroniser"
from = ["u_rec_fifo.*"]
to = ["u_rec_fifo.u_sync_*"]
reason = "record FIFO pointers in Gray code and the read side's alive flag, each bit through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_reg_bridge.acknowledge", "u_reset_core.stage2"]
reason = "four-phase handshake of the register bridge, and the core reset state that the AHB slave answers from"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_*", "u_reg_bridge.read_data"]
to = ["u_reg_bridge.access_*", "u_ahb_slave.ahb_hrdata"]
reason = "held transfer and read data, stable while the handshake crosses and taken only on the synchronised request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fab_n"]
to = ["u_reg_bridge.u_sync_fab_reset.stage1"]
reason = "HRESETn resets the AHB slave in step with clk_fab and reaches the core half of the bridge only through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["enc_scan_a", "enc_scan_b", "enc_index_a", "enc_index_b"]
reason = "asynchronous encoder inputs, each through a two-flop synchroniser on the ungated clk_core branch"

[[crossing]]
scheme = "synchroniser"
from = ["rst_acq_n"]
to = ["u_rec_fifo.u_sync_acq_reset.stage1"]
modes = ["func"]
reason = "the acquisition reset empties the read side as a synchronous clear, taken through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_acq_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronisers, whose bypass passes the pins in shift while the tester holds them inactive"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike and acts on HTRANS[1] alone, so the bit that separates them is not read"

# lockup latches of the top's scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain holds for half a cycle where it crosses from one clock tree to another"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the top chains after synthesis"
