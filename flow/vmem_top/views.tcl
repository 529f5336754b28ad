source [file join [file dirname [info script]] session.tcl]

read_db $::env(VIEWS_SOURCE)
set out [file normalize $::env(VIEWS_OUT)]
file mkdir $out
set ::clock_tree_built 1

# constraints of one mode as read by an integrator, with the input drivers
# write_sdc freezes the derates and the port budgets' reference pins of the session's corner, so each mode is written
# once for every corner. The parasitics are read first, as sign-off reads its constraints. No timing is reported here,
# because the loads set after the parasitics are timed wrongly until they are read again.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  read_spef $::env(VIEWS_SPEF)
  read_sdc $flow_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/vmem_top_${mode}_$corner_role.sdc
  exit
}

# the timing model must not carry the input driver, and holds one corner
set ::no_input_driver 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# timing read straight after extraction leaves the wire capacitance out, so the parasitics are read back from their file
write_spef $out/vmem_top_$corner_role.spef
read_spef $out/vmem_top_$corner_role.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the timer keeps each net's reduced model once it has timed the net, so the model's load sweep would see the
# constraints' port loads; the parasitics are read again first (the slice's output arcs came out 14 ps late at SS
# without this, Slice timing model)
read_spef $out/vmem_top_$corner_role.spef
set model $out/vmem_top_$corner_role.lib
write_timing_model -library_name vmem_top_$corner_role -cell_name vmem_top $model

# setup and hold at the inputs, derated and by transition
source [file join $flow_dir .. input_checks.tcl]
set clock_slews {20 40 60}
set data_slews {0 40 80 120}
set tables [input_check_tables [get_ports {clk pclk}] $clock_slews $data_slews]
rewrite_input_checks $model $tables vmem_top_check $clock_slews $data_slews

if {$corner_role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vmem_top.lef
}
