# Grid partition, functional mode

# define the core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan_en low, as the top drives it in every functional cycle.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]

# budget records, drain and wake-up
# The top takes 5.0 ns of the 8.083 ns left after uncertainty for its flop and
# up to 2.3 mm of wire to partitions 0 and 3. The partition keeps 3.08 ns for
# one gate level behind each input pin and the clock-to-output of its flops.
set inputs [get_ports {rec_valid rec_close rec_data[*] drain_ready drain_columns[*]}]
set_input_delay {*}$core -max 5.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs [get_ports {rec_ready drain_valid drain_data[*] drain_last busy}]
set_output_delay {*}$core -max 5.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# budget the reset
# The reset tree reaches every flop of the partition, so it keeps 4.08 ns
# inside and leaves the top 4.0 ns from its reset synchroniser.
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# budget the scan ports
# The chains carry no data in this mode. The top keeps 2.0 ns at its pins and
# 2.0 ns for the wire, and the partition the rest.
set_input_delay {*}$core -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
