# Jute-RSP, mode shift

# Clocks
# In scan test the tester drives clk and aclk from one 25 MHz clock, with the SoC's divider bypassed.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The clock pins are fed apart, with edges promised within 0.3 ns of each other.
set_clock_uncertainty -setup 0.56 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.56 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.35 -from [get_clocks aclk] -to [get_clocks clk]

# Test inputs
# Shift holds test_mode and scan_en high. This bypasses the reset synchronizers, opens every clock gate and selects
# the scan data pin of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival aclk]

# Ports of the clk side
# With the synchronizers bypassed, the tester drives rst_n and aresetn like any other input.
set core_inputs [get_ports {rx_* rec_ready rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cr_* rec_valid rec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 8.7 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 8.7 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports of the aclk side, chain 7 among them
set bus_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {aresetn scan_in[7]}]]
set bus_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[7]}]
set_input_delay {*}$bus_edge -max 8.7 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 8.7 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs
