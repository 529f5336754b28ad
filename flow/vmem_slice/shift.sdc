# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: test mode on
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

# the SRAM has only a typical view, so its delays carry 10% each way, and aging at the slow corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
if {$corner_role eq "slow"} {
  set_timing_derate -late -cell_delay 1.188 [get_lib_cells */fakeram7_256x34]
} else {
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# access bundle, fill pairs and configuration from the top's AGU registers
# the input clock gates' enables come straight from ctl_valid and ctl_write, and their clock pins sit ahead of the registers' mean arrival, so the bundle leaves 329 ps inside the slice
set bundle [get_ports {ctl_* fill_data* cfg_*}]
set_input_delay {*}$outside -max 580 $bundle
set_input_delay {*}$outside -min 0 $bundle

# synchronous reset from the top's synchronizer, and the tied slice index
set_input_delay {*}$outside -max 500 [get_ports {rst_n slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n slice_id*}]

# exchange from the neighbour's CHECK register, through this slice's ROT1 multiplexer
set_input_delay {*}$outside -max 520 [get_ports xin_data*]
set_input_delay {*}$outside -min 0 [get_ports xin_data*]
set_output_delay {*}$outside -max 600 [get_ports xout_data*]
set_output_delay {*}$outside -min 0 [get_ports xout_data*]

# read data to the top's ROT2 registers
set_output_delay {*}$outside -max 650 [get_ports {rd_data* rd_error}]
set_output_delay {*}$outside -min 0 [get_ports {rd_data* rd_error}]

# scan at 100 MHz
set_input_delay {*}$outside -max 5000 [get_ports {test_mode scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
