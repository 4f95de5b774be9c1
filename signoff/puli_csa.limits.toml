# Puli-CSA block top level

kind = "block"
kit = "ihp-sg13g2"

# twice the specification's estimate of 14,000 top-level cells
cells = 28000

# 1.0% of the 3% per rail falls at the top, 2.0% inside each partition
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# record input on clk_acq
[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
output_ns = [0.0, 5.0]

# fire trigger on clk_core
[[timing.port]]
name = ["fire_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

# drain stream on clk_core
[[timing.port]]
name = ["drain_valid", "drain_data*", "drain_last"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["drain_ready"]
modes = ["func"]
input_ns = [0.0, 4.2]

# AHB-Lite slave on clk_fab, with its HRESETn released in step with clk_fab
[[timing.port]]
name = ["ahb_*", "rst_fab_n"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan shift on clk_scan
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# one record accepted per clk_acq cycle, in every run of the top testbench that measures it
[[goal]]
figure = "bench_min_records_per_acq_cycle"
min = 1.0

# outline at 56% utilization: four partitions at their own outline in a row with
# 20 um channels and margins, and a top strip whose rows hold the top's
# synthesized cells (each flop at its scan flop's area) at 56% beside the two
# FIFO SRAMs, 5,945.28 x 1,319.22 um
[[goal]]
figure = "die_area_um2"
max = 7850000
