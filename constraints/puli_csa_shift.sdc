# Puli-CSA top level, scan shift

# define the shift clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold test_mode and scan_en high, as the tester does for the whole shift.
# The root muxes then pass clk_scan to every tree, every regional gate is
# open and every reset synchroniser passes its pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the reset pins inactive, as the tester does during shift, because the
# synchroniser bypass takes them straight to the flops.
set_case_analysis 1 [get_ports {rst_core_n rst_acq_n rst_fab_n}]

# drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# count budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# budget the scan chains
set_input_delay {*}$scan -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# budget the functional ports
# The tester drives and strobes every other pin on clk_scan. Nothing observes
# the outputs, and their budget only keeps them timed.
set inputs [get_ports {rec_valid rec_data[*] drain_ready enc_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set outputs [get_ports {rec_ready fire_* drain_valid drain_data[*] drain_last ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
