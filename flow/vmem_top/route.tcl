set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(TOP_BUILD)]

source $platform/liberty_suppressions.tcl

# slow and fast libraries, as in the tree stage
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

read_db $build/cts/cts.odb
# the tree's root nets lose the tree builder's non-default rule (double spacing), as in the slice's route stage: with
# it, the router ran its extra iterations until it dropped the rule of clknet_0_u_fill.pin_clk itself (GRT-0273), and
# in the clean build of commit 3ad046d then stopped with a heap underflow on a signal net (GRT-0183) right after; a
# global route of that build's tree stage without the rule on any of the 33 root nets ended without overflow after
# two extra iterations, and one without it on that root alone after four
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# band and slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] yCenter]}]
set slice_boxes {}
set band_south 0
set band_north [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMax] < $middle} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}

# repeaters across the slices
# the placement's wire repair strung a few long nets from the south pins (scan inputs) through repeaters set in the
# channels on both sides of a slice, which no route can join, so each such chain is laid out again along its own
# channel and the band, the repeaters evenly spaced
proc crosses_slice {x0 y0 x1 y1} {
  foreach box $::slice_boxes {
    lassign $box xl yl xh yh
    if {max($x0, $x1) > $xl && min($x0, $x1) < $xh && max($y0, $y1) > $yl && min($y0, $y1) < $yh} { return 1 }
  }
  return 0
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [llength [[[$inst findITerm A] getNet] getBTerms]] == 0}
}
proc single_load {net} {
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return NULL }
  return [lindex $loads 0]
}

set chains {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [pin_point $driver] x0 y0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
    lassign [pin_point $load] x1 y1
    if {!(([crosses_slice $x0 $y0 $x1 $y0] || [crosses_slice $x1 $y0 $x1 $y1])
          && ([crosses_slice $x0 $y0 $x0 $y1] || [crosses_slice $x0 $y1 $x1 $y1]))} continue
    # back to the first driver that is no single-load repeater, then forward to the last load
    set head $driver
    while {[repeater [$head getInst]] && [single_load [[[$head getInst] findITerm A] getNet]] ne "NULL"} {
      set head [[[[$head getInst] findITerm A] getNet] getFirstOutput]
    }
    set tail [single_load [$head getNet]]
    set moved {}
    while {$tail ne "NULL" && [repeater [$tail getInst]]} {
      lappend moved [$tail getInst]
      set tail [single_load [[[$tail getInst] findITerm Y] getNet]]
    }
    if {$tail eq "NULL" || ![llength $moved]} {
      puts "[$net getName] crosses a slice and has no repeater chain to move"
      continue
    }
    dict set chains [[$head getInst] getName] [list $head $tail $moved]
  }
}
dict for {name chain} $chains {
  lassign $chain head tail moved
  lassign [pin_point $head] x0 y0
  lassign [pin_point $tail] x1 y1
  set y [expr {min(max($y0, $band_south + 2 * $dbu), $band_north - 2 * $dbu)}]
  set legs [list [expr {abs($y - $y0)}] [expr {abs($x1 - $x0)}] [expr {abs($y1 - $y)}]]
  set length [tcl::mathop::+ {*}$legs]
  set index 0
  foreach inst $moved {
    set distance [expr {$length * [incr index] / double([llength $moved] + 1)}]
    if {$distance < [lindex $legs 0]} {
      set point [list $x0 [expr {$y0 + ($y > $y0 ? $distance : -$distance)}]]
    } elseif {$distance < [lindex $legs 0] + [lindex $legs 1]} {
      set along [expr {$distance - [lindex $legs 0]}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y]
    } else {
      set along [expr {$distance - [lindex $legs 0] - [lindex $legs 1]}]
      set point [list $x1 [expr {$y + ($y1 > $y ? $along : -$along)}]]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2)}] [expr {round([lindex $point 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "%s: %d repeaters along %.1f um of channel and band" $name [llength $moved] [expr {$length / double($dbu)}]]
}
if {[dict size $chains]} {
  detailed_placement
  check_placement -verbose
}

# global route
# clock nets above the leaf buffers take M6 and M7, leaf nets and signals M2 to M7, and M8 and M9 carry the supply mesh alone
# critical nets are routed resistance-aware, because the layer assignment otherwise keeps long nets on M2 to M4,
# which have two to four times the resistance of M6 and M7
# before the root nets lost their double spacing, the router dropped it from one root only once its congestion
# iterations were spent, and that root (clknet_0_u_fill.pin_clk, charged 200 tracks in one gcell) was the only
# overflow from the tenth iteration to the fiftieth, so ten are allowed; any overflow left after them stops the run
# ahead of detailed routing
set_routing_layers -signal M2-M7 -clock M6-M7
# with no adjustment the global route used every M2 track in some 8,000 gcells of the band while M5 to M7 stayed
# below 13% in use, and detailed routing began with 68,084 violations (M2 27,260, M3 9,002, M4 6,138, M5 to M7 3,000)
# and still had about 24,000 after two hours, so M2 to M5 keep the platform's quarter of their tracks for pin access
# and vias; M6 and M7, where the clock nets go, keep a tenth
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
file mkdir $build/route
pin_access
global_route -congestion_iterations 10 -resistance_aware -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing

# buffer removal is left out, because removing one buffer of a fanout tree put 93 loads on a BUFx10 (164 ps of slew)
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# hold buffers here are plain buffers: an HB4xp67 gives 40 ps at FF but 165 ps at SS, and two of them on a fill_data
# input left it 32.6 ps short of setup
repair_timing -hold -hold_margin 3 -setup_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# fill
# decap cells carry M1 shapes, so every row is filled ahead of detailed routing, with every threshold voltage on offer
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/route/global_route.odb
