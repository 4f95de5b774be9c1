# Puli-CSA grid partition, placed four times in the block

kind = "block"
kit = "ihp-sg13g2"

# twice the specification's estimate of 16,000 cells
cells = 32000

# 2.0% of the 3% per rail falls inside the partition, 1.0% at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# one record retired per core cycle, in every run of the partition testbench that measures it
[[goal]]
figure = "bench_min_records_per_core_cycle"
min = 1.0

# one drain beat per core cycle once a row streams
[[goal]]
figure = "bench_min_drain_beats_per_core_cycle"
min = 1.0

# outline at 56% utilization, standard cells (each flop at its scan flop's area)
# and the four SRAMs over the core: 1,461.12 x 1,047.06 um
[[goal]]
figure = "die_area_um2"
max = 1530000
