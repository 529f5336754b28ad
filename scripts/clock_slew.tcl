# usage: openroad -exit scripts/clock_slew.tcl with CHECK_DB, CHECK_LEVEL (vmem_slice or vmem_top), CHECK_MODE (func or shift),
# FLOW_ROLE (slow, typical or fast), CHECK_SPEF (the extracted parasitics; left empty, they are estimated from the placement),
# CHECK_LIBS (further Liberty files of that corner, the slice's view at the top) and CHECK_SCRATCH
#
# Slew on every pin of the clock network against the constraints' clock path limit (set_max_transition -clock_path):
# clock buffer inputs and outputs, clock gate pins, register, SRAM and slice clock pins. report_check_types does not
# hold these pins to that limit (on the slice's tree stage it left out a clock buffer input at 89.6 ps), and sign-off's
# electrical check does not report them either, so the limit is read here pin by pin.
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set role [expr {[info exists ::env(FLOW_ROLE)] ? $::env(FLOW_ROLE) : "slow"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set project_root [file normalize [file join [file dirname [info script]] ..]]
set scratch $::env(CHECK_SCRATCH)
file mkdir $scratch

# libraries of one corner; the kit's FF SIMPLE_RVT file of 211120 is a link to its 250407 view, read once by that name
source $platform/liberty_suppressions.tcl
set corner [dict get {slow SS typical TT fast FF} $role]
foreach vt {L R SL} {
  foreach lib [lsearch -all -inline -not [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] *_250407.*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
foreach lib [split [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}]] {
  if {$lib ne ""} { read_liberty $lib }
}
read_db $::env(CHECK_DB)

# the constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $project_root/flow/$level/$mode.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set source "extracted parasitics [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "parasitics estimated from the placement"
}

set failures 0

# the clock path limit of each clock, as the timer holds it
set sdc_copy [file join $scratch clock_slew_${mode}_$role.sdc]
write_sdc $sdc_copy
set limits {}
set file [open $sdc_copy]
while {[gets $file line] >= 0} {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{?([^\}\]]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks { dict set limits $clock $value }
  }
}
close $file

set clocks [lmap clock [get_clocks *] {get_property $clock name}]
set missing [lmap clock $clocks {expr {[dict exists $limits $clock] ? [continue] : $clock}}]
if {[llength $clocks] == 0} {
  puts "FAIL clock_slew: no clock in the $mode constraints"
  incr failures
}
if {[llength $missing]} {
  puts "FAIL clock_slew: no clock path limit on [join $missing {, }]"
  incr failures
}
set limit [expr {[dict size $limits] ? [tcl::mathfunc::min {*}[dict values $limits]] : 0}]

# every pin of the clock network
source $project_root/flow/clock_network.tcl
if {[catch {clock_network_pins} pins]} {
  puts "FAIL clock_slew: $pins"
  set pins {}
  incr failures
}

# the walk must reach every register clock pin that the timer clocks
set unreached 0
foreach pin [all_registers -clock_pins] {
  if {[sta::is_clock $pin] && ![dict exists $pins [get_full_name $pin]]} { incr unreached }
}
if {$unreached} {
  puts "FAIL clock_slew: the walk from the clock sources missed $unreached register clock pins"
  incr failures
}

set over {}
set worst 0.0
set worst_pin ""
dict for {name pin} $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} { lappend over [list $name $slew] }
}
set total [dict size $pins]
if {$total == 0} {
  puts "FAIL clock_slew: no clock pins found in $level"
  incr failures
}

set report [file join $scratch clock_slew_${mode}_$role.txt]
set out [open $report w]
puts $out "# clock pins of $level over the $limit ps clock path limit, $mode mode at $corner, $source"
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts $out [format "%s %.1f" {*}$entry]
}
close $out

if {[llength $over]} {
  set shown [lrange [lsort -real -decreasing -index 1 $over] 0 4]
  puts [format "FAIL clock_slew: %s %s at %s: %d of %d clock pins over %g ps, worst %s" $level $mode $corner \
    [llength $over] $total $limit [join [lmap entry $shown {format "%s %.1f ps" {*}$entry}] ", "]]
  incr failures
} elseif {$total} {
  puts [format "ok   clock_slew: %s %s at %s: %d clock pins at most %.1f ps (%s), limit %g ps, %s" $level $mode $corner \
    $total $worst $worst_pin $limit $source]
}

if {$failures} {
  puts "clock_slew: $failures failed"
  exit 1
}
puts "clock_slew: all passed"
