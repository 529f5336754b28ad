source [file join [file dirname [info script]] session.tcl]

# threshold-voltage swaps on the routed top, one step a session
# The three thresholds of the kit share every pin and obstruction shape and differ only in their implant layers,
# so a swap leaves every wire as routed and the extraction of the grid stage stays valid.
# setup (slow corner, func): drivers of clock nets with a pin over TUNE_CLOCK_SLEW, cells on paths below
# TUNE_SETUP_MARGIN and drivers of nets over the slew limit go to SLVT
# hold (fast corner, func or shift): cells on paths below TUNE_HOLD_MARGIN go one threshold slower, unless their own
# setup slack at the slow corner, written by the setup step, is below TUNE_KEEP_SETUP
set step $::env(TUNE_STEP)
set setup_margin [expr {[info exists ::env(TUNE_SETUP_MARGIN)] ? $::env(TUNE_SETUP_MARGIN) : 5.0}]
set hold_margin [expr {[info exists ::env(TUNE_HOLD_MARGIN)] ? $::env(TUNE_HOLD_MARGIN) : 3.0}]
set keep_setup [expr {[info exists ::env(TUNE_KEEP_SETUP)] ? $::env(TUNE_KEEP_SETUP) : 40.0}]
set clock_slew_target [expr {[info exists ::env(TUNE_CLOCK_SLEW)] ? $::env(TUNE_CLOCK_SLEW) : 58.0}]
set passes 6
set source_db [dict get {setup grid/grid.odb hold_func tune/setup.odb hold_shift tune/hold_func.odb} $step]
set target_db [dict get {setup tune/setup.odb hold_func tune/hold_func.odb hold_shift tune/tune.odb} $step]

# parasitics ahead of the constraints, so that the port budgets count from the same register as in sign-off
read_db $build/$source_db
read_spef $build/grid/grid.spef
set ::clock_tree_built 1
if {$step eq "hold_shift"} {
  read_sdc $flow_dir/shift.sdc
} else {
  read_sdc $flow_dir/func.sdc
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# the port reference asked for arrivals, after which the timer keeps each net's reduced model and misses the
# constraints' port loads, so the parasitics are read once more
read_spef $build/grid/grid.spef

# the cell of a data pin in the top's own logic and its master at the next threshold, or nothing
# setup goes straight to SLVT, hold one step slower at a time
proc twin {pin direction} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return {} }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] || [string match ICG* $master]} { return {} }
  set next [dict get [expr {$direction eq "faster" ? {R SL L SL SL {}} : {SL L L R R {}}}] $vt]
  if {$next eq "" || [get_lib_cells -quiet */$stem$next] eq ""} { return {} }
  return [list $cell $stem$next]
}

# one swap a cell in each pass
proc swap {cell master} {
  global touched changes
  set name [get_full_name $cell]
  if {[dict exists $touched $name]} { return 0 }
  dict set touched $name 1
  lappend changes "$name [get_property $cell ref_name] $master"
  replace_cell $cell [get_lib_cells */$master]
  return 1
}

# output pins on the worst path to every endpoint below the margin
proc path_pins {delay margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] eq "output"} { lappend pins $pin }
    }
  }
  return $pins
}

proc clock_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
}

set changes {}
set report [file join $build tune $step.rpt]
file mkdir [file dirname $report]

if {$step eq "setup"} {
  report_worst_slack -max -digits 1
  report_tns -digits 1

  # clock slew
  # the repair stage held every clock pin to REPAIR_CLOCK_SLEW on the route's extraction, and the nets that it routed
  # again change the coupling of the clock wires beside them, so the driver of each clock net with a pin over
  # TUNE_CLOCK_SLEW at SS on this stage's extraction goes to SLVT, as in the slice's ECO stage, ahead of the setup and
  # hold swaps, which then time the faster clock
  source [file join $flow_dir .. clock_network.tcl]
  set touched [dict create]
  set count 0
  dict for {name pin} [clock_network_pins] {
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_slew_target} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem]} continue
      incr count [swap $cell ${stem}SL]
    }
    puts [format "clock slew: %s at %.1f ps" $name $slew]
  }
  puts "clock slew: $count clock net drivers to SLVT"

  # setup
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set touched [dict create]
    set count 0
    foreach pin [path_pins max $setup_margin] {
      set found [twin $pin faster]
      if {$found ne ""} { incr count [swap {*}$found] }
    }
    puts "setup pass $pass: $count cells to a faster threshold"
    report_worst_slack -max -digits 1
    if {$count == 0} break
  }

  # slew
  # a violating input pin is repaired at the driver of its net, which is swapped once
  for {set pass 1} {$pass <= 2} {incr pass} {
    set touched [dict create]
    set count 0
    set violators [file join $build tune slew_$pass.rpt]
    report_check_types -max_slew -violators -format end > $violators
    set file [open $violators]
    while {[gets $file line] >= 0} {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      if {[clock_net $pin]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set found [twin $driver faster]
        if {$found ne ""} { incr count [swap {*}$found] }
      }
    }
    close $file
    puts "slew pass $pass: $count drivers to SLVT"
    if {$count == 0} break
  }
  report_check_types -max_slew -violators -format end > [file join $build tune slew_left.rpt]

  # setup slack of every cell, the budget of the hold steps
  set file [open [file join $build tune setup_slack.txt] w]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    puts $file "[get_full_name [get_cells -of_objects $pin]] $slack"
  }
  close $file
} else {
  set setup_slack [dict create]
  set file [open [file join $build tune setup_slack.txt]]
  while {[gets $file line] >= 0} {
    regexp {^(.*) (\S+)$} $line -> name slack
    if {![dict exists $setup_slack $name] || $slack < [dict get $setup_slack $name]} {
      dict set setup_slack $name $slack
    }
  }
  close $file

  report_worst_slack -min -digits 1
  report_tns -min -digits 1

  # hold
  # each endpoint below the margin gets one swap at a time, on the cell of its worst path with the most setup
  # slack, until it meets the margin; a swap's hold gain at the fast corner is charged two and a half times over
  # to the setup slack of every cell on that path, since the slow corner stretches the same cells about twice as much
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend endpoints [get_property $path_end endpoint]
  }
  puts "hold: [llength $endpoints] endpoints below $hold_margin ps"
  set left 0
  foreach endpoint $endpoints {
    for {set round 0} {$round < 8} {incr round} {
      set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0]
      set slack [get_property $path_end slack]
      if {$slack >= $hold_margin} break
      set best {}
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[sta::pin_direction $pin] ne "output"} continue
        set found [twin $pin slower]
        if {$found eq ""} continue
        set name [get_full_name [lindex $found 0]]
        lappend cells $name
        set budget [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 1e9}]
        if {$budget >= $keep_setup && ($best eq "" || $budget > [lindex $best 0])} {
          set best [list $budget {*}$found]
        }
      }
      if {$best eq ""} break
      set touched [dict create]
      swap {*}[lrange $best 1 2]
      set gain [expr {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0] slack] - $slack}]
      foreach name $cells {
        if {[dict exists $setup_slack $name]} {
          dict set setup_slack $name [expr {[dict get $setup_slack $name] - 2.5 * max($gain, 0)}]
        }
      }
    }
    if {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0] slack] < $hold_margin} {
      incr left
    }
  }
  puts "hold: $left endpoints still below $hold_margin ps"
}

# swaps and what is left
set file [open $report w]
puts $file [join $changes \n]
close $file
puts "$step: [llength $changes] swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

write_db $build/$target_db
# the wires are as routed, so the route's markers stand
file copy -force $build/grid/drc.rpt $build/tune/drc.rpt
