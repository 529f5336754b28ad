source [file join [file dirname [info script]] session.tcl]

# the routed slice when given, else the placed one
if {[info exists ::env(VIEWS_SOURCE)]} {
  read_db $::env(VIEWS_SOURCE)
} else {
  open_stage place
}
set routed [expr {[info exists ::env(VIEWS_SOURCE)]}]

# the views go to VIEWS_OUT when given, else to the abstract folder
set out [expr {[info exists ::env(VIEWS_OUT)] ? [file normalize $::env(VIEWS_OUT)] : "$build/abstract"}]
file mkdir $out

# the timing model must not carry the input driver, and holds one corner
set ::no_input_driver 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $flow_dir/func.sdc
# the model's input capacitance took in the SDC's 5 fF port load, which the top's own wire replaces
set_load 0 [all_inputs]

source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # timing read straight after extraction left every wire capacitance out (68.8 ps of setup slack against 10.9 ps),
  # so the parasitics are written and read back before the model is written
  write_spef $out/vmem_slice_$corner_role.spef
  read_spef $out/vmem_slice_$corner_role.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
} else {
  estimate_parasitics -placement
}

# the exchange inputs, early and late
# Each xout_data bit drives the xin_data bit of the same index in the next slice of the ring, and nothing else (the
# top's exchange wiring). The model writes one clock-to-output arc, from the latest underated arrival, and the top
# derates it as one cell (early 0.95, late by the top's data derate), so at the next slice's input the views read the
# early arrival later than the slice's own early path does, and at FF the late one earlier, since the slice's clock
# cells carry the aging derate there. Each exchange input's hold constraint is raised by the first difference and
# its setup constraint by the second. The model's arc is read at its smallest load (1.44 fF); the slice's own
# early arrival is timed at no output load and a clock transition of 20 ps, its late one at 5.76 fF and 60 ps, and
# compared with the arc at that load, so that the views read no better than flat timing within the top's range.
set top_early 0.95
set top_late [expr {$corner_role eq "slow" ? 1.134 : 1.05}]
proc port_arrival {port edge side} {
  set ends [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} { error "[get_full_name $port]: no $side path for a $edge edge" }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}
# the exchange outputs' own early and late arrivals
# The timer keeps each net's reduced model once it has timed the net, so a new port load counts only after the
# parasitics are read again: without that, the early arrival of xout_data[195] at SS read 428.2 ps at no load where
# a fresh session reads 414.6 ps, and the model written afterwards gave its arcs 14 ps more at every load (480.5
# against 466.1 ps at 1.44 fF). The parasitics are read again after each change of load, and before the model.
proc reload_parasitics {} {
  global routed out corner_role
  if {$routed} {
    read_spef $out/vmem_slice_$corner_role.spef
  } else {
    estimate_parasitics -placement
  }
}
set exchange_early {}
set exchange_late {}
set_load 0 [get_ports xout_data*]
set_input_transition 20 [get_ports clk]
reload_parasitics
foreach port [get_ports xout_data*] {
  foreach edge {rise fall} {
    dict set exchange_early [get_full_name $port] $edge [port_arrival $port $edge min]
  }
}
set_load 5.76 [get_ports xout_data*]
set_input_transition 60 [get_ports clk]
reload_parasitics
foreach port [get_ports xout_data*] {
  foreach edge {rise fall} {
    dict set exchange_late [get_full_name $port] $edge [port_arrival $port $edge max]
  }
}
# the constraints' output load again
set_load 5 [get_ports xout_data*]
reload_parasitics

set model $out/vmem_slice_$corner_role.lib
# the clock-to-output arcs are timed at the clock transition that the top's tree brings to the slices (34 to 50 ps)
set_input_transition 40 [get_ports clk]
write_timing_model -library_name vmem_slice_$corner_role -cell_name vmem_slice $model

# setup and hold at the inputs, derated and by transition
# the model alone read hold at the slice inputs up to 44 ps better at FF than flat timing did
source [file join $flow_dir .. input_checks.tcl]
set clock_slews {20 40 60}
set data_slews {0 40 80 120}
set tables [input_check_tables [get_ports clk] $clock_slews $data_slews]

# the exchange inputs: the model's arcs against the exchange outputs' own timing (see above the model)
# the model's arcs at the first and third load of its table
set arcs {}
set stream [open $model]
set pin ""
set edge ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\("(xout_data\[\d+\])"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*pin\(} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*cell_(rise|fall)\(\w+\) \{$} $line -> found]} {
    set edge $found
  } elseif {$pin ne "" && $edge ne "" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> loads]} {
    set loads [lmap value [split $loads ,] {string trim $value}]
    if {[lindex $loads 0] != 1.44 || [lindex $loads 2] != 5.76} { error "$model: $pin has loads $loads" }
  } elseif {$pin ne "" && $edge ne "" && [regexp {^\s*values\("([^"]*)"\);$} $line -> values]} {
    set values [split $values ,]
    dict set arcs $pin $edge [list [lindex $values 0] [lindex $values 2]]
    set edge ""
  }
}
close $stream
set hold_extra {}
set setup_extra {}
foreach port [get_ports xout_data*] {
  set name [get_full_name $port]
  set bit [string map {xout_data xin_data} $name]
  if {![dict exists $arcs $name rise] || ![dict exists $arcs $name fall]} { error "$model: no arcs for $name" }
  set hold 0.0
  set setup 0.0
  foreach edge {rise fall} {
    lassign [dict get $arcs $name $edge] least third
    set hold [expr {max($hold, $top_early * $least - [dict get $exchange_early $name $edge])}]
    set setup [expr {max($setup, [dict get $exchange_late $name $edge] - $top_late * $third)}]
  }
  dict set hold_extra $bit $hold
  dict set setup_extra $bit $setup
}
if {[dict size $hold_extra] == 0} { error "no exchange output found" }
foreach {label extra} [list hold $hold_extra setup $setup_extra] {
  set values [dict values $extra]
  puts "exchange inputs: $label constraint raised by [format %.1f [tcl::mathfunc::min {*}$values]] to\
    [format %.1f [tcl::mathfunc::max {*}$values]] ps over [llength $values] bits"
}
foreach key [dict keys $tables] {
  lassign $key pin related type edge
  if {![dict exists $hold_extra $pin]} continue
  set extra [dict get [expr {$type eq "hold_rising" ? $hold_extra : $setup_extra}] $pin]
  dict set tables $key [lmap value [dict get $tables $key] {format %.5f [expr {$value + $extra}]}]
}

rewrite_input_checks $model $tables vmem_slice_check $clock_slews $data_slews

if {$corner_role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vmem_slice.lef
}
