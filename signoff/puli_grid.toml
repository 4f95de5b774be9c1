include = "signoff/puli_grid.limits.toml"
design = "designs/puli_grid.json"

# layout from the flow
[files]
synth = "build/puli_grid/1_synth.v"
odb = "build/puli_grid/6_final.odb"
gds = "build/puli_grid/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/puli_grid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puli_grid_shift.sdc"]

# port budgets, from the top floorplan
[[timing.port]]
name = ["rec_valid", "rec_close", "rec_data*", "drain_ready", "drain_columns*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rec_ready", "drain_valid", "drain_data*", "drain_last", "busy"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches both chains after synthesis"
