# Grid partition, scan shift

# Define clk_scan on the clk_core pin, because the top's root mux passes the
# shift clock through the regional gate in this mode.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en high, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Hold rst_n inactive, because the top passes its raw reset pin in shift and
# the tester keeps that pin high.
set_case_analysis 1 [get_ports rst_n]

# drive inputs and load outputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# Leave the clock pin undriven while the flow writes the timing views, because
# write_timing_model adds the driver's delay into every arc.
if {![info exists ::env(PULI_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_core]
}

# count budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# budget the scan chains
# The tester takes 10 ns at the top pins and the top up to 5 ns of wire to the
# pin corridor, so 15 ns is taken outside each way.
set_input_delay {*}$scan -max 15.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 15.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# budget the functional ports
# Shifted top flops drive the inputs and nothing observes the outputs. The
# functional budgets keep both timed.
set inputs [get_ports {rec_valid rec_close rec_data[*] drain_ready drain_columns[*]}]
set_input_delay {*}$scan -max 5.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set outputs [get_ports {rec_ready drain_valid drain_data[*] drain_last busy}]
set_output_delay {*}$scan -max 5.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
