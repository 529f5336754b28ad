set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(TOP_BUILD)]
set slice_master vmem_slice

source $platform/liberty_suppressions.tcl

# slow and fast libraries
# hold is repaired at the fast corner in the same session as setup at the slow one, and the constraints take
# the slow corner's derates, which give the same hold check as the fast corner's
define_corners slow fast
foreach {role corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
      read_liberty -corner $role $lib
    }
  }
}
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_FAST_LIB)

read_db $build/place/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_constraints {} {
  global flow_dir platform
  read_sdc $flow_dir/func.sdc
  # scan_en is left free, so that shift paths get hold repair with the functional ones, and its 100 MHz
  # shift cycle is timed by the shift constraints at sign-off, not here at 909 ps
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  source $platform/setRC.tcl
  # trunks run on M6 and M7, so they are estimated with M6's resistance and not the platform's 51 ohm/um
  set_wire_rc -clock -layer M6
}
read_constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# top signals stay on M1 to M7 under the M8 and M9 supply mesh, and the trunks take M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# clock gates
# each gate drives a tree of about a thousand registers, and the RTL's ICGx1 has 67 ps of setup at the slow corner,
# so every gate becomes an SLVT ICGx5 as in the slice
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  }
}

# slice clock pins
# the tree builder balanced the slices against their Liberty insertion delay with 34 delay buffers ahead of the
# clock gates, and the derates then took 110 ps from every port path, so the slices leave the tree here and get
# a short branch of their own after it
set slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  lappend slice_clocks [$inst findITerm clk]
  [$inst findITerm clk] disconnect
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50

# clock port buffers
# the clock pins sit on the south edge, 120 um below the band where the trees start, and the tree builder's own
# repair strung seven buffers (150 ps) along that wire, so the port buffer drives it and buffers go in every 100 um at most;
# each is a BUFx12, which drives as a BUFx12f does with half its input capacitance, since behind the port's BUFx2 and
# 5 fF load a BUFx12f's 2.3 fF put 60.2 ps on its own input at SS in the slice, over the 60 ps clock net limit
foreach port {clk pclk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $port] -buffer_name ${port}_port_buffer \
    -net_name ${port}_port -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) + 2.0}]]
}

# slice branch: a buffer in the middle of the band, and one for each pair of neighbouring slices
proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set slice_net [odb::dbNet_create $block slice_clock]
foreach iterm $slice_clocks { $iterm connect $slice_net }
set band_x 0.0
set band_y 0.0
foreach iterm $slice_clocks {
  lassign [pin_location $iterm] x y
  set band_x [expr {$band_x + $x / [llength $slice_clocks]}]
  set band_y [expr {$band_y + $y / [llength $slice_clocks]}]
}
set slice_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] slice_clock_buffer]
[$slice_buffer findITerm Y] connect $slice_net
$slice_buffer setLocation [expr {round($band_x * $dbu)}] [expr {round($band_y * $dbu)}]
$slice_buffer setPlacementStatus PLACED
set slice_input [$slice_buffer findITerm A]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set pins [lmap index $pair {get_pins u_slice_$index/clk}]
  lassign [pin_location [[$block findInst u_slice_[lindex $pair 0]] findITerm clk]] x0 y0
  lassign [pin_location [[$block findInst u_slice_[lindex $pair 1]] findITerm clk]] x1 y1
  set y [expr {$y0 < $band_y ? $y0 + 2.0 : $y0 - 2.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets slice_clock] -load_pins $pins \
    -buffer_name slice_pair_buffer -net_name slice_pair_clock -location [list [expr {($x0 + $x1) / 2.0}] $y]
}

# the pair buffers stand on the band's two edges, the west pairs above each other and the east pairs too, so the
# centre buffer drives one buffer in the band's middle on each side, and each of those the two pair buffers of its
# side: one net from the centre to all four, 330 um of wire, put 95 ps of slew on the far pair buffers' inputs at TT,
# over the 60 ps clock net limit; with a repeater half way to each side buffer as well, the slices' registers came
# 111 ps after the top's register mean even from the earliest tap
set sides {}
foreach inst [$block getInsts] {
  if {![string match slice_pair_buffer* [$inst getName]]} continue
  lassign [pin_location [$inst findITerm A]] x y
  dict lappend sides [expr {$x < $band_x ? "west" : "east"}] [list [$inst getName] $x]
}
foreach side {west east} {
  set loads [dict get $sides $side]
  if {[llength $loads] != 2} { error "[llength $loads] slice pair buffers on the $side side, expected 2" }
  set side_x [expr {([lindex $loads 0 1] + [lindex $loads 1 1]) / 2.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets slice_clock] \
    -load_pins [lmap load $loads {get_pins [lindex $load 0]/A}] \
    -buffer_name slice_side_buffer_$side -net_name slice_side_clock_$side -location [list $side_x $band_y]
}

# the slice buffer then moves down the way from the clock port buffer to the first clock gate, one net at a time,
# while that brings the slices' registers nearer to the top's mean register arrival
# a slice's registers are clocked its own insertion delay after its clock pin, here the mean of its Liberty figures
set liberty [open $::env(SLICE_LIB)]
set text [read $liberty]
close $liberty
regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} \
  $text -> fastest slowest
set slice_insertion [expr {($fastest + $slowest) / 2.0}]
puts [format "slice insertion delay %.1f ps" $slice_insertion]

set register_clocks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [get_clocks clk]] -filter "is_clock == 1"] {
  set master [get_property [$pin instance] ref_name]
  if {![string match ICG* $master] && $master ne $slice_master} { lappend register_clocks $pin }
}
set slice_pins [get_pins u_slice_*/clk]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
detailed_placement

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    break
  }
}
set path {}
while {$net ne "NULL" && ![llength [$net getBTerms]]} {
  set path [linsert $path 0 $net]
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set best_offset inf
foreach net $path {
  $slice_input disconnect
  $slice_input connect $net
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $slice_pins] + $slice_insertion - [mean_arrival $register_clocks]}]
  puts [format "slices on %s: %+.1f ps from the register mean" [$net getName] $offset]
  if {abs($offset) < abs($best_offset)} {
    set best_offset $offset
    set best_net $net
  }
  if {$offset > 0} break
}
$slice_input disconnect
$slice_input connect $best_net
puts [format "slices on %s, %+.1f ps from the register mean" [$best_net getName] $best_offset]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
detailed_placement

# nets made by insert_buffer and by the wire repair are signal nets, which the global router would keep off the trunk layers
set front [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set front $next
}

estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]
foreach pin $slice_pins {
  puts [format "%s at %.1f ps, registers' mean %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] $register_mean]
}

# the port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner, then hold at both
# the derates act on the whole 530 ps latency at a port, where the reference register gets no pessimism removal,
# so an input path has little room between hold at the fast corner and setup at the slow one: hold buffers are
# kept 15 ps clear of setup, and the hold margin is small
repair_design
repair_timing -setup -repair_tns 100

# late branch for registers short of setup
# a register that still misses setup while every path it starts has ample slack goes behind a clock buffer of its
# own, one per leaf, for some 25 ps of useful skew: this is the fill position counter, which fill_valid reaches
# across the band's west half within the port budget
set late_loads {}
set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  get_property $path endpoint
}]
foreach endpoint $endpoints {
  set cell [get_cells -of_objects $endpoint]
  if {$cell eq "" || [get_property $cell ref_name] eq $slice_master} continue
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
  if {[llength $clock_pin] != 1 || [llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
  set launch_slack inf
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set launch_slack [expr {min($launch_slack, $slack)}] }
  }
  if {$launch_slack < 100} continue
  dict lappend late_loads [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
dict for {leaf pins} $late_loads {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location [sta::sta_to_db_pin $pin]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $leaf] -load_pins $pins \
    -buffer_name late_clock_buffer -net_name late_clock -location [list $x $y]
  puts [format "%d registers of %s on a late branch" [llength $pins] $leaf]
}
if {[dict size $late_loads]} {
  foreach net [$block getNets] {
    if {[string match late_clock* [$net getName]]} { $net setSigType CLOCK }
  }
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}

# the kit's HB4xp67 delay cell gives about 40 ps at FF against 15 ps for a BUFx2, so hold repair may use the
# HB cells: it then needs half as many buffers, which would otherwise crowd the fill pins at the band's west end
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 3 -setup_margin 15
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
file mkdir $build/cts
write_db $build/cts/cts.odb
