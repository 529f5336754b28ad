# clock_network_pins: every pin of the clock network, as a dict from full name to pin, followed from each clock's
# source through the cells whose outputs the timer counts as clock pins (buffers, inverters and clock gates), as far
# as the register, SRAM and slice clock pins; a source whose net is not found raises an error
proc clock_network_pins {} {
  set pins {}
  set nets {}
  foreach clock [get_clocks *] {
    foreach clock_source [get_property $clock sources] {
      # a port's net carries the port's name, and get_nets takes no port object
      set net [get_nets -quiet -of_objects $clock_source]
      if {$net in {"" NULL}} { set net [get_nets -quiet [get_full_name $clock_source]] }
      if {$net in {"" NULL}} {
        error "no net on [get_full_name $clock_source], the source of [get_property $clock name]"
      }
      lappend nets $net
    }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![sta::is_clock $pin]} continue
      dict set pins [get_full_name $pin] $pin
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        if {![sta::is_clock $output]} continue
        dict set pins [get_full_name $output] $output
        foreach next [get_nets -quiet -of_objects $output] {
          if {$next ne "NULL"} { lappend nets $next }
        }
      }
    }
  }
  return $pins
}
