[tasks]
prove
cover
broken

[options]
prove: mode bmc
cover: mode cover
broken: mode bmc
broken: expect fail
depth 10

[engines]
smtbmc --nomem z3 combined_solver.solver2_timeout=1000

[script]
read_verilog -sv -formal grid_rmw.v grid_sram.v
read_verilog -sv -formal sram_model.v grid_rmw_check.sv
hierarchy -top grid_rmw_check
proc
broken: cd grid_rmw
broken: connect -nomap -set s1_update_hit[2] 1'0
broken: connect -nomap -set drain_s1_update_hit[2] 1'0
broken: cd ..
prep -top grid_rmw_check

[files]
rtl/grid_rmw.v
rtl/grid_sram.v
formal/sram_model.v
formal/grid_rmw_check.sv
