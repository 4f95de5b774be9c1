# Puli-CSA top level, functional mode

# define the three functional clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_acq -period 10.0 [get_ports clk_acq]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_acq]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_acq clk_fab}]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold test_mode and scan_en low, as the SoC does outside scan test. The root
# muxes then pass the functional clocks, the reset synchronisers their second
# stage, and the regional gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# count budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set acq [at_mean_arrival clk_acq]
set fab [at_mean_arrival clk_fab]

# budget the record input
set_input_delay {*}$acq -max 4.5 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$acq -min 0.0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$acq -max 5.0 [get_ports rec_ready]
set_output_delay {*}$acq -min 0.0 [get_ports rec_ready]

# budget the fire trigger
set_output_delay {*}$core -max 3.3 [get_ports {fire_pulse fire_row[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fire_pulse fire_row[*]}]

# budget the drain stream
set_output_delay {*}$core -max 4.2 [get_ports {drain_valid drain_data[*] drain_last}]
set_output_delay {*}$core -min 0.0 [get_ports {drain_valid drain_data[*] drain_last}]
set_input_delay {*}$core -max 4.2 [get_ports drain_ready]
set_input_delay {*}$core -min 0.0 [get_ports drain_ready]

# budget the AHB-Lite slave and its reset
set inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}]
set_input_delay {*}$fab -max 9.0 $inputs
set_input_delay {*}$fab -min 0.0 $inputs
set outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab -max 9.0 $outputs
set_output_delay {*}$fab -min 0.0 $outputs

# budget the scan ports
# The chains carry no data in this mode. A quarter of the core period keeps
# them timed and leaves each partition its own 4.0 ns.
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Bound the encoder pins to 8 ns and cut hold, because they are asynchronous
# and each passes a two-flop synchroniser on the ungated clk_core branch.
set encoders [get_ports {enc_scan_a enc_scan_b enc_index_a enc_index_b}]
set_max_delay -ignore_clock_latency 8.0 -from $encoders
set_false_path -hold -from $encoders

# Bound the reset pins to 8 ns and cut hold, because they are asserted
# asynchronously and reach only synchronisers in this mode.
set resets [get_ports {rst_core_n rst_acq_n}]
set_max_delay -ignore_clock_latency 8.0 -from $resets
set_false_path -hold -from $resets

# Bound each Gray pointer to 5 ns and cut hold, because each bit passes a
# two-flop synchroniser and the bound keeps the skew among the bits well
# inside the 8.333 ns between pointer steps.
set stage [get_pins -hierarchical *u_sync_write_pointer*stage1*/D]
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks clk_acq] -to $stage
set_false_path -hold -from [get_clocks clk_acq] -to $stage
set stage [get_pins -hierarchical {*u_sync_read_pointer*stage1*/D *u_sync_read_alive*stage1*/D}]
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks clk_core] -to $stage
set_false_path -hold -from [get_clocks clk_core] -to $stage

# Bound request, acknowledge and the core reset flag to 5 ns and cut hold,
# because each passes a two-flop synchroniser into the other half.
set stage [get_pins -hierarchical *u_sync_bridge_request*stage1*/D]
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks clk_fab] -to $stage
set_false_path -hold -from [get_clocks clk_fab] -to $stage
set stage [get_pins -hierarchical {*u_sync_bridge_ack*stage1*/D *u_sync_core_reset*stage1*/D}]
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks clk_core] -to $stage
set_false_path -hold -from [get_clocks clk_core] -to $stage

# Bound rst_fab_n to 15 ns at the core synchroniser and cut hold. It arrives
# up to 9 ns after the clk_fab edge at the registers, which the clk_fab tree
# puts about 3 ns after the pin to match clk_core in shift, so the bound
# leaves 3 ns inside. The release still reaches the core half ahead of the
# first request, which leaves the slave no earlier than the next clk_fab edge.
set stage [get_pins -hierarchical *u_sync_fab_reset*stage1*/D]
set_max_delay -ignore_clock_latency 15.0 -from [get_ports rst_fab_n] -to $stage
set_false_path -hold -from [get_ports rst_fab_n] -to $stage

# Bound the held address, strobes and write data to 5 ns and cut hold. They
# stand still from the request until the acknowledge, and the core half takes
# them no earlier than two core cycles after the request.
set held [get_pins -hierarchical *u_reg_bridge*access_*/D]
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks clk_fab] -to $held
set_false_path -hold -from [get_clocks clk_fab] -to $held

# Bound the held read data to 5 ns and cut hold. It stands still from the
# acknowledge until the next request, and the slave takes it no earlier than
# two clk_fab cycles after the acknowledge.
set held [get_pins -hierarchical *u_ahb_slave*ahb_hrdata*/D]
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks clk_core] -to $held
set_false_path -hold -from [get_clocks clk_core] -to $held

# Bound the scan paths through the lockup latches to 8 ns and cut hold. They
# carry data only in shift, where scan_en selects SCD, and each crosses from one
# functional clock to another, so in this mode they keep a bound like every
# other crossing. The latches exist only once the chains are stitched.
set lockup [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup]} {
  set_max_delay -ignore_clock_latency 8.0 -through $lockup
  set_false_path -hold -through $lockup
}
