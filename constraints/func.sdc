# Jute-RSP, mode func

# Clocks
create_clock -name clk -period 8.695 [get_ports clk]
# The SoC divides aclk from clk with rising edges aligned at our pins, so both are timed together and every path
# between them gets one clk period.
create_clock -name aclk -period 17.39 [get_ports aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The two clocks enter at separate pins, and the SoC only promises their edges within 0.3 ns of each other, so
# paths between them carry that skew on top of the common uncertainty.
set_clock_uncertainty -setup 0.56 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.56 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.35 -from [get_clocks aclk] -to [get_clocks clk]

# Test inputs
# The SoC holds test_mode and scan_en low outside scan test. This puts the reset synchronizers in the path and
# selects the functional data pin of every flop.
# The back end reads this file with SDC_TEST_PINS set to free, so that the resizer buffers the scan-enable and
# reset-bypass nets and repairs shift hold as well; sign-off and every report of ours apply the case analysis.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  # Functional mode: reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: functional data pins, clock gates under their enables
  set_case_analysis 0 [get_ports scan_en]
}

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

# West: receiver
set_input_delay {*}$core_edge -max 3.9 [get_ports rx_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports rx_*]

# East: clutter-removed stream
set_output_delay {*}$core_edge -max 4.3 [get_ports cr_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports cr_*]

# East: records
set_input_delay {*}$core_edge -max 3.5 [get_ports rec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_edge -max 3.5 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {rec_valid rec_data[*]}]

# North: host
set host_inputs [get_ports -filter "direction == input" s_axi_*]
set host_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$bus_edge -max 8.7 $host_inputs
set_input_delay {*}$bus_edge -min 0.0 $host_inputs
set_output_delay {*}$bus_edge -max 8.7 $host_outputs
set_output_delay {*}$bus_edge -min 0.0 $host_outputs

# North: scan
# Each chain shifts on the clock of its flops: clk for chains 0 to 6, aclk for chain 7. The ports carry the shift
# budget of 8.7 ns. The back end, which sees the test pins free, times the shift paths at the core clock instead,
# so there they get 1.9 ns, the share of the period that 8.7 ns is of shift's 40 ns.
set scan_budget 8.7
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
  set scan_budget 1.9
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$bus_edge -max $scan_budget [get_ports scan_in[7]]
set_input_delay {*}$bus_edge -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$bus_edge -max $scan_budget [get_ports scan_out[7]]
set_output_delay {*}$bus_edge -min 0.0 [get_ports scan_out[7]]
# scan_in reaches only the scan data pins of the chain heads, which scan_en deselects in this mode. We drop their
# setup check, which mode shift times against the 40 ns clock; hold stays, so the flow repairs it.
set_false_path -setup -from [get_ports scan_in[*]]

# Resets
# rst_n and aresetn are asserted asynchronously and released through the two-flop synchronizer in rsp_reset_sync.
# For aresetn, two more flops in rsp_reset_sync_clocked sample its output, and their copy resets the rest of the
# aclk domain at its edges.
# We bound their arrival at the synchronizers to one clk period and drop hold, which the synchronizers make moot.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
# With the test pins free, as the back end reads this file, aresetn also reaches the AXI outputs and irq through
# the test-mode bypasses of the bus reset synchronizers and the gates that hold them at 0. That path exists only in
# mode shift, which times it, so the back end must not repair it against the functional bound.
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
  set_false_path -from [get_ports aresetn] -to [get_ports -filter "direction == output" {s_axi_* irq}]
}
