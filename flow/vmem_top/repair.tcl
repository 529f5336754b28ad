set flow_dir [file normalize [file dirname [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(TOP_BUILD)]

source $platform/liberty_suppressions.tcl

# slew and clock-slew ECO on the routed top
# Extraction reads the routed top's long nets slower than the global route's estimate that the route stage repaired
# them against (Parasitic correlation), so it finds data pins over the 120 ps slew limit at every corner, and clock
# pins over the 60 ps clock path limit where a clock wire runs to a distant group of loads. This stage times the
# routed top on its own extraction at SS, TT and FF, swaps the drivers of nets over the limit to SLVT (no wire
# changes), buffers what is left, gives each distant group of loads on a clock net a repeater half way to it, and
# routes the changed nets again. The repair sizes its buffering with the correlation's wire values, which read no better
# than extraction, and keeps REPAIR_SLEW_MARGIN percent of the limit for the detours of the new wires.
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 5}]
set clock_slew_target [expr {[info exists ::env(REPAIR_CLOCK_SLEW)] ? $::env(REPAIR_CLOCK_SLEW) : 58.0}]
set clock_reach [expr {[info exists ::env(REPAIR_CLOCK_REACH)] ? $::env(REPAIR_CLOCK_REACH) : 20.0}]
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 3.0}]

# the three corners of sign-off; the kit's FF SIMPLE_RVT file of 211120 is a link to its 250407 view, read once by that name
define_corners slow typical fast
foreach {role corner} {slow SS typical TT fast FF} {
  foreach vt {L R SL} {
    set libs [lsearch -all -inline -not [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] *_250407.*]
    foreach lib $libs {
      read_liberty -corner $role $lib
    }
  }
}
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner typical [string map {_slow.lib _typical.lib} $::env(SLICE_LIB)]
read_liberty -corner fast $::env(SLICE_FAST_LIB)

read_db $build/route/route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $flow_dir/correlated_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M6-M7

# the extraction of the routed top at every corner; the repair sizes its buffering by the correlated wire values,
# and the nets that it makes have no parasitics until the next extraction (EST-0027)
foreach role {slow typical fast} {
  read_spef -corner $role $build/route/route.spef
}

proc slew_violators {} {
  set pins {}
  foreach role {slow typical fast} {
    set file [file join $::build repair slew_$role.rpt]
    report_check_types -max_slew -violators -format end -corner $role > $file
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} { dict set pins $name 1 }
    }
    close $stream
  }
  return [dict keys $pins]
}

proc report_state {label} {
  puts "$label: [llength [slew_violators]] pins over the slew limit at some corner"
  foreach role {slow typical fast} {
    report_check_types -max_slew -max_capacitance -violators -corner $role > [file join $::build repair ${label}_$role.rpt]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

file mkdir $build/repair
report_state before

# pin and routing-layer shapes of a master, in its own coordinates: a threshold voltage swap keeps them all
proc routed_shapes {master} {
  if {[dict exists $::shapes_of [$master getName]]} { return [dict get $::shapes_of [$master getName]] }
  set shapes {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set ::shapes_of [$master getName] $shapes
  return $shapes
}
set shapes_of [dict create]
proc footprint {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [routed_shapes [$inst getMaster]] [$inst getLocation] [$inst getOrient] $nets]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [footprint $inst]
}

remove_fillers
global_route -start_incremental

# drivers of the nets over the limit go to SLVT, which keeps every shape
set swaps 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [string match ICG* $master]} continue
    replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
    incr swaps
  }
}
puts "repair: $swaps drivers of nets over the slew limit to SLVT"

# clock nets with a clock pin over REPAIR_CLOCK_SLEW at any corner
# The constraints' 60 ps clock path limit holds on every pin of the clock network at every corner: register clock pins,
# and the inputs of the tree's buffers, clock gates and slices. report_check_types leaves clock pins out, so each pin
# is read directly. Where a clock wire is long, its resistance sets the slew, and a buffer at the far end only moves
# the slew to its own input, so the loads that lie farther than REPAIR_CLOCK_REACH um from the net's driver go into
# groups, each within that reach of its own centre, and each group gets a repeater half way between the driver and its
# centre, which halves the wire on each side. The limit holds at SS, and 58 ps keeps a margin for the wires that the stage routes again.
# The driver of each such net first goes to SLVT, as in the slice's ECO stage: that keeps every shape and takes about
# 8 ps from a BUFx8 leaf buffer's output at 30 fF at SS, so only the nets still over the target after it get a repeater,
# whose wires are routed again and whose delay moves the clock of the loads behind it.
source [file join $flow_dir .. clock_network.tcl]
proc clock_nets_over {target} {
  set nets [dict create]
  dict for {name pin} [clock_network_pins] {
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $target} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
      puts [format "repair: clock pin %s at %.1f ps" $name $slew]
    }
  }
  return $nets
}
set nets [clock_nets_over $clock_slew_target]
puts "repair: [dict size $nets] clock nets with a clock pin over $clock_slew_target ps"
set clock_swaps 0
dict for {name net} $nets {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem]} continue
    replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
    incr clock_swaps
  }
}
puts "repair: $clock_swaps clock net drivers to SLVT"
set clock_buffers 0
set nets [clock_nets_over $clock_slew_target]
puts "repair: [dict size $nets] clock nets with a clock pin over $clock_slew_target ps after the swaps"
proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "no location for [get_full_name $pin]" }
  return [list $x $y]
}
dict for {name net} $nets {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 0} {
    puts "repair: clock net $name is driven from a port, left alone"
    continue
  }
  if {[llength $driver] != 1} { error "clock net $name has [llength $driver] drivers" }
  lassign [location $driver] dx dy
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![sta::is_clock $pin]} continue
    lassign [location $pin] x y
    if {abs($x - $dx) + abs($y - $dy) <= $clock_reach * $dbu} continue
    lappend loads [list $pin $x $y]
  }
  # groups: the far load farthest from the driver and the far loads within REPAIR_CLOCK_REACH um of it, then the far
  # loads within that reach of the group's centre, found again until it holds still; each group gets its own repeater,
  # and the far loads left out start the next group, so that a lone far load gets one too
  set far [lsort -real -decreasing -index 3 [lmap load $loads {
    lassign $load pin x y
    list $pin $x $y [expr {abs($x - $dx) + abs($y - $dy)}]
  }]]
  if {[llength $far] == 0} {
    puts "repair: clock net $name has no load farther than $clock_reach um from its driver, left alone"
    continue
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed sx sy
    set cx $sx
    set cy $sy
    set group {}
    for {set round 0} {$round < 10} {incr round} {
      set next [lmap load $far {
        lassign $load pin x y
        expr {abs($x - $cx) + abs($y - $cy) <= $clock_reach * $dbu ? $load : [continue]}
      }]
      if {[llength $next] == 0 || $next eq $group} break
      set group $next
      set cx [tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]]
      set cy [tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]]
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
    }
    if {[llength $group] == 0} { set group [list [lindex $far 0]] }
    set far [lmap load $far {expr {$load in $group ? [continue] : $load}}]
    set x [expr {($dx + $cx) / 2.0 / $dbu}]
    set y [expr {($dy + $cy) / 2.0 / $dbu}]
    set pins [lmap load $group {lindex $load 0}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name repair_clkbuf -net_name clock_repair
    incr clock_buffers
    puts [format "repair: clock net %s, %d loads, repeater at (%.1f, %.1f), their centre at (%.1f, %.1f)" $name \
      [llength $pins] $x $y [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }
}
foreach net [$block getNets] {
  if {[string match *_repair* [$net getName]]} { $net setSigType CLOCK }
}
puts "repair: $clock_buffers clock repeaters"

# the weakest buffers left out: in the seventh run, pairs of BUFx2 on the read data from u_slice_7 reached 114 ps
# of slew and took 158 ps of its worst setup path
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7*}
set buffer_masters [lmap cell [get_lib_cells */BUF*] {get_name $cell}]
repair_design -slew_margin $slew_margin
report_state repaired

# hold, ahead of the tune stage's threshold swaps, for the endpoints where they have nothing to swap: after the eighth
# run of this stage the scan input of u_request.ctl_fill_data[527], fed straight from an LVT register, missed hold
# by 1.0 ps at FF in sign-off
unset_dont_use {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7*}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
report_worst_slack -min -digits 1

# the nets on the new buffers have no parasitics until the next extraction (EST-0027), so they are estimated from
# their placement with the correlated wire values and repaired once more, every other net held as it is, with
# REPAIR_DETOUR_MARGIN percent of the limit kept for the detours of their route: in the eighth run of this stage the
# nets into its own buffers came out of the detailed route up to 159 ps at SS
set detour_margin [expr {[info exists ::env(REPAIR_DETOUR_MARGIN)] ? $::env(REPAIR_DETOUR_MARGIN) : 20}]
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed_cells [$inst getName]] || [[$inst getMaster] getName] ni $buffer_masters} continue
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]]]] {
    dict set new_nets [get_full_name $net] 1
  }
}
set held {}
foreach net [get_nets *] {
  if {![dict exists $new_nets [get_full_name $net]]} { lappend held $net }
}
puts "repair: [dict size $new_nets] nets on new buffers estimated and repaired again"
set_dont_touch $held
estimate_parasitics -placement
repair_design -slew_margin $detour_margin
unset_dont_touch $held

# only new and resized cells are placed, the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[lindex [dict get $routed_cells $name] 0] ne [routed_shapes [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net on a cell that is new, moved, resized or connected otherwise are routed again, and the signal
# nets of every cell within 1 um in its row, whose pin access the new cells may block (DRT-1231 in the hold ECO)
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [lrange [dict get $routed_cells $name] 1 end] eq [lrange [footprint $inst] 1 end]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if {$high < [$box xMin] - $dbu || $low > [$box xMax] + $dbu || $other eq $inst} continue
    incr neighbours
    # a neighbour's clock net keeps its wires: routed again, the tree's leaf nets came out with 154 register clock
    # pins over 58 ps in the fifth run of this stage (Top slew repair on the routed database)
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: [llength $changed] cells new, moved or connected otherwise (the swapped ones keep their wires),\
  $neighbours neighbours, [dict size $touched] nets to route again"
# resistance-aware, as in the route stage, so that the nets routed again go back to the upper layers that the route
# stage gave them: the layer assignment otherwise keeps them on M2 to M4, clock leaf nets too, which have no clock
# layer range of their own (set_routing_layers -clock holds the nets above the leaf buffers alone)
global_route -end_incremental -congestion_iterations 10 -allow_congestion -resistance_aware \
  -congestion_report_file $build/repair/congestion.rpt

# the detailed route runs in a session of its own (repair_route.tcl), so that it can start again from this database
write_db $build/repair/placed.odb
