# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# shift mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan shift on, clock gates open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# write_timing_model counts the input driver into every arc, so the views are written with no_input_driver set
if {![info exists ::no_input_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# derates
source [file join [file dirname [info script]] .. corner.sdc]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# request
set_input_delay {*}$core -max 410 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]

# fill
set_input_delay {*}$core -max 455 [get_ports {fill_valid fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data*}]
set_output_delay {*}$core -max 455 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# read data
set_output_delay {*}$core -max 365 [get_ports {rd_valid rd_data* rd_parity_error}]
set_output_delay {*}$core -min 0 [get_ports {rd_valid rd_data* rd_parity_error}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# resets, each released synchronously to its own clock
set_input_delay {*}$core -max 455 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
# in test mode presetn reaches the APB flops and, through the bypass, the clk side of the register bridge, so it is timed as an asynchronous input in both domains with a bound and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# in test mode presetn also reaches apb_ready and apb_slverr through the handshake block's bypass, with no register
# between, and the outputs' 5 ns budget left that path no time at all (-524 ps at SS); its assertion is asynchronous
# and has to reach the outputs within one pclk cycle, counted with that budget
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports {apb_ready apb_slverr}]
# presetn is released synchronously to pclk and re-synchronized in each domain, so its hold is not timed
set_false_path -hold -from [get_ports presetn]

# scan at 100 MHz: chains 0 to 7 in clk, chain 8 in pclk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 5000 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# crossings
# every pclk to clk path is the request toggle into its two-flop synchronizer, or request and configuration data that the APB side holds while the toggle is synchronized, so each is bounded to one clk period and has no hold check
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold of the pclk to clk crossings is meaningless, because the capturing side waits for the synchronized toggle
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# every clk to pclk path is the acknowledge toggle into its synchronizer, or response data held until the toggle arrives, so each is bounded to one clk period
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold of the clk to pclk crossings is meaningless, because the APB side waits for the synchronized acknowledge
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
