set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(SLICE_BUILD)]

source $platform/liberty_suppressions.tcl

# slow and fast libraries
# hold is repaired at the fast corner in the same session as setup at the slow one, so this stage loads two corners
# and the constraints take the slow corner's derates, which give the same hold check as the fast corner's
define_corners slow fast
foreach {role corner} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach part {AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib
                  SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz} {
      read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_[subst $part]
    }
  }
  read_liberty -corner $role $platform/lib/NLDM/fakeram7_256x34.lib
}

read_db $build/place/place.odb
read_sdc $flow_dir/func.sdc
unset_case_analysis [get_ports scan_en]
# scan_en is held at 0 in the functional mode and is given the 100 MHz shift cycle, so its fanout tree is not repaired for 909 ps
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# clock wires
# the trunks are routed on M5 and M6, so they are estimated with M5's resistance and not the platform's 51 ohm/um
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M5-M6

# clock gates
# the RTL's ICGx1 gave 430 ps of slew on an SRAM's 25 fF clock pin, and its 67 ps of setup at the slow corner left
# the gates enabled from ports or from rst_n short of their budgets, so every gate becomes an SLVT ICGx5
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  }
}

# SRAM clock gates
# the tree builder skips a gate with one sink and leaves it unbalanced, so the SRAM gates leave the tree here and
# join the ungated register tree after it
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
  set gate [[[$inst findITerm clk] getNet] getFirstDriverInst]
  lappend sram_gates [$gate findITerm CLK]
  [$gate findITerm CLK] disconnect
}
# an ICGx5 drives the SRAM's 25 fF clock pin with 68 ps of slew at the slow corner, over the constraints' 60 ps
# clock path limit, and the SLVT ICGx8DC, with 37 ps at that load, drives it instead
foreach gate $sram_gates {
  [$gate getInst] swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
}
puts "SRAM clock gates: [llength $sram_gates]"

# clock tree
# LVT buffers, as for the flops, so that the SLVT share stays with the data paths
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets

# clock port buffer
# the tree's first buffers sit in the middle of the slice, and the port's driver gave 160 ps of slew over that wire;
# the buffer is a BUFx12, which drives as a BUFx12f does with half its input capacitance, since behind the port's
# BUFx2 and 5 fF load the BUFx12f's 2.3 fF put 60.2 ps on its own input at SS, over the 60 ps clock net limit
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets clk] -buffer_name clock_port_buffer -net_name clk_port \
  -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 2.0}]]

# ungated leaf nets: reached from the clock port through buffers alone, and driving register clock pins
set leaves {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } elseif {[string match *DF* [$master getName]] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  set front $next
}

# the SRAM gates join the leaf net nearest to them, behind a buffer of their own
set gate_x 0
set gate_y 0
foreach gate $sram_gates {
  lassign [[$gate getInst] getLocation] x y
  set gate_x [expr {$gate_x + $x / double([llength $sram_gates])}]
  set gate_y [expr {$gate_y + $y / double([llength $sram_gates])}]
}
set best_distance inf
foreach net $leaves {
  lassign [[$net getFirstDriverInst] getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set leaf $net
  }
}
foreach gate $sram_gates {
  $gate connect $leaf
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$leaf getName]] \
  -load_pins [lmap gate $sram_gates {get_pins [[$gate getInst] getName]/CLK}] \
  -buffer_name sram_clock_buffer -net_name sram_clock
set sram_buffer [[[lindex $sram_gates 0] getNet] getFirstDriverInst]

# each gate gets a buffer beside it, so that the long net to the eight gates is a trunk on M5 and M6
# and not a leaf net on the lower layers, which gave 140 ps of slew at global route
foreach gate $sram_gates {
  lassign [[$gate getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$gate getNet] getName]] \
    -load_pins [get_pins [[$gate getInst] getName]/CLK] -buffer_name sram_gate_buffer -net_name sram_gate_clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the SRAM buffer then moves up the ungated branch, one buffer at a time, while that brings the SRAM clock pins
# nearer to the registers' mean arrival
set_propagated_clock [all_clocks]
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x34"] -filter "name == clk"]
set register_clocks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} { lappend register_clocks $pin }
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
set input [$sram_buffer findITerm A]
set best_offset inf
set net $leaf
while {1} {
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $sram_clocks] - [mean_arrival $register_clocks]}]
  puts [format "SRAM clocks on %s: %+.1f ps from the register mean" [$net getName] $offset]
  if {abs($offset) < abs($best_offset)} {
    set best_offset $offset
    set best_net $net
  }
  set driver [$net getFirstDriverInst]
  if {$offset < 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
$input disconnect
$input connect $best_net
puts [format "SRAM clocks on %s, %+.1f ps from the register mean" [$best_net getName] $best_offset]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# the port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# setup at the slow corner, then hold at both
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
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
