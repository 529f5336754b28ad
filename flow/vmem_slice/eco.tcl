source [file join [file dirname [info script]] session.tcl]
open_stage route
set block [ord::get_db_block]

# pin and routing-layer shapes of a master, in its own coordinates
proc routed_shapes {master} {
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
  return $shapes
}

# threshold voltage swap
# the kit's L, R and SL variants of a cell differ only in their implant, so the routed wires stay valid and nothing is routed again
proc swap_threshold {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $master]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
      [routed_shapes $old] ne [routed_shapes $new]} {
    error "$master does not fit in place of $name ([$old getName])"
  }
  puts "$name: [$old getName] to $master"
  replace_cell $name $master
}

# clock leaf drivers to SLVT
# a leaf buffer that drives thirty registers over 30 to 40 um reads up to 61 ps of slew at its far registers at SS,
# over the 60 ps clock net limit, and its SLVT twin drives the same wires harder; the stage times the routed slice on
# the route's extraction (extract.tcl) at SS and swaps the driver of every clock net with a clock pin over ECO_CLOCK_SLEW ps
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 58.0}]
set ::clock_tree_built 1
read_sdc $flow_dir/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/route/route.spef
source [file join $flow_dir .. clock_network.tcl]
set drivers {}
dict for {name pin} [clock_network_pins] {
  if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_slew_limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts [format "%s at %.1f ps: driven from a port, left alone" $name $slew]
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem]} {
    dict set drivers [get_full_name $cell] ${stem}SL
  }
  puts [format "%s at %.1f ps, driven by %s (%s)" $name $slew [get_full_name $cell] [get_property $cell ref_name]]
}
dict for {name master} $drivers {
  swap_threshold $name $master
}
puts "clock leaf drivers to SLVT: [dict size $drivers]"

# hold from rst_n to the bank 3 chip enable
# on the route's extraction the path keeps 0.9 ps of hold at FF; the AO21 that drives the chip enable goes to RVT,
# which lifts it above the slice's worst hold of 5.1 ps at FF and leaves setup at SS at +5.6 ps
swap_threshold _11560_ AO21x2_ASAP7_75t_R

check_placement -verbose
if {![design_is_routed]} {
  error "nets left unrouted"
}

save_stage eco
