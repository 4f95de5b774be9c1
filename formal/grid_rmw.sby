[tasks]
prove default
cover default
fault

[options]
prove: mode prove
fault: mode prove
fault: expect fail
~cover: depth 8
cover: mode cover
cover: depth 10
timeout 1200

[engines]
smtbmc --nomem z3

[script]
read_slang grid_rmw.v grid_sram.v sram_model.v grid_rmw_check.sv --top grid_rmw_check
setundef -undriven -anyconst w:*tracked_key w:*tracked_address
setundef -undriven -anyseq w:*other_word
prep -top grid_rmw_check

[files]
~fault: rtl/grid_rmw.v
fault: build/formal/fault/grid_rmw.v
rtl/grid_sram.v
formal/sram_model.v
formal/grid_rmw_check.sv
