# usage: sta -exit scripts/flat_timing.tcl with FLOW_ROLE (slow or fast), FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF, FLAT_CLOCKS (ideal before the clock tree, propagated after it) and FLAT_SDC (the top's functional constraints when unset)
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set role $::env(FLOW_ROLE)
set corner [dict get {slow SS fast FF} $role]
set threshold 0.0

# libraries of one corner, and no slice view, so that the slice is linked from its netlist
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vmem_top
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vmem_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  puts "FAIL flat: [llength $slices] slices linked, expected 8"
  exit 1
}

proc read_parasitics {} {
  global slices
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# the SDC's port budgets count from the registers' mean clock arrival, which needs the parasitics,
# and its set_load is timed right only with a SPEF read after it
# sign-off reads each slice as a macro and leaves its registers out of the top's mean clock arrival, while here they
# are leaf registers, so the copy of the constraints that this session reads drops every register inside a slice from
# that mean right after it sources the arrival procedures; without that, the port budgets counted from a slice
# register at 599 ps instead of the top's mean of about 385 ps and every port path read some 200 ps short
if {$::env(FLAT_CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
proc top_registers_only {} {
  if {[info commands ::clock_arrival::all_latencies] ne ""} { rename ::clock_arrival::all_latencies {} }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![string match {u_slice_[0-7]/*} [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
set sdc_source [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project_root/flow/vmem_top/func.sdc"}]
set stream [open $sdc_source]
set sdc_text [read $stream]
close $stream
set hooks [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $sdc_text "&\ntop_registers_only" sdc_text]
if {$hooks != 1} {
  puts "FAIL flat: $sdc_source sources the arrival procedures $hooks times, expected once"
  exit 1
}
# the copy lies elsewhere, so the constraints' own folder is written in where they name it
set sdc_folder [file dirname [file normalize $sdc_source]]
regsub -all {\[file dirname \[info script\]\]} $sdc_text [list $sdc_folder] sdc_text
set sdc_copy [file tempfile sdc_path flat_func.sdc]
puts $sdc_copy $sdc_text
close $sdc_copy
read_parasitics
read_sdc $sdc_path
file delete $sdc_path
read_parasitics
puts "port reference: mean clock arrival of the top's own registers, [format %.1f [mean_clock_arrival clk]] ps for clk"

set failures 0

proc ns {value} {
  return [format %.3f [expr {[sta::time_sta_ui $value] / 1000.0}]]
}

# slack in ns and endpoint of the worst path through the given pins, or empty when there is none
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  return [list [ns [$end slack]] [get_full_name [[$end path] pin]]]
}

puts "flat timing: vmem_top with [llength $slices] slices, $role corner ($corner), $::env(FLAT_CLOCKS) clocks"
puts ""

# whole design, and the worst endpoint of each path group
foreach side {max min} check {setup hold} {
  set slack [ns [sta::worst_slack_cmd $side]]
  set total [ns [sta::total_negative_slack_cmd $side]]
  if {$slack < $threshold} {
    puts "FAIL $check: worst slack $slack ns, total negative slack $total ns"
    incr failures
  } else {
    puts "ok   $check: worst slack $slack ns, total negative slack $total ns"
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set kind [expr {[$end is_path_delay] ? "[string range $side 0 2]_delay" : [$end check_role]}]
    set clock [expr {[$end target_clk] eq "NULL" ? "-" : [sta::get_name [$end target_clk]]}]
    puts [format "     %-10s %-5s %9s ns at %s" $kind $clock [ns [$end slack]] [get_full_name [[$end path] pin]]]
  }
}
puts ""

# leaf pins just inside the slices' ports, because a link with no top cell on it is one net between two hierarchical pins
proc inside_pins {slice pattern direction} {
  set found {}
  foreach port [get_pins -quiet $slice/$pattern] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/[get_property $port name]]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} { lappend found $pin }
    }
  }
  return $found
}

# exchange links, slice i+1's xout_data into slice i's xin_data
# 4 to 3 and 0 to 7 cross the band in the end strips, the others a channel
puts [format "%-8s %12s %12s" link "setup (ns)" "hold (ns)"]
set details {}
for {set index 0} {$index < 8} {incr index} {
  set from u_slice_[expr {($index + 1) % 8}]
  set to u_slice_$index
  set row [format "%-8s" "[string range $from 8 end] to [string range $to 8 end]"]
  foreach side {max min} {
    set result [worst $side -through [inside_pins $from xout_data* output] -through [inside_pins $to xin_data* input]]
    if {$result eq ""} {
      append row [format " %12s" none]
      puts "FAIL exchange: no $side path from $from/xout_data to $to/xin_data"
      incr failures
      continue
    }
    append row [format " %12s" [lindex $result 0]]
    if {[lindex $result 0] < $threshold} {
      puts "FAIL exchange: $from to $to, $side slack [lindex $result 0] ns"
      incr failures
    }
    if {$index in {3 7} && $side eq "max"} { lappend details [list $from $to] }
  }
  puts $row
}
puts ""

# slice boundary, the top's AGU registers into the slices and the slices' read data into ROT2
puts [format "%-32s %12s %12s" boundary "setup (ns)" "hold (ns)"]
foreach {name patterns direction} {
  "access bundle into the slices" {ctl_* fill_data* cfg_*} input
  "read data out of the slices" {rd_data* rd_error} output
} {
  set row [format "%-32s" $name]
  set through {}
  foreach slice $slices {
    foreach pattern $patterns { lappend through {*}[inside_pins $slice $pattern $direction] }
  }
  foreach side {max min} {
    set result [worst $side -through $through]
    if {$result eq ""} {
      append row [format " %12s" none]
      continue
    }
    append row [format " %12s" [lindex $result 0]]
    if {[lindex $result 0] < $threshold} {
      puts "FAIL boundary: $name, $side slack [lindex $result 0] ns at [lindex $result 1]"
      incr failures
    }
  }
  puts $row
}
puts ""

# worst paths
puts "worst setup path of each group"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "worst hold path of each group"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
foreach link $details {
  lassign $link from to
  puts "worst exchange path from $from to $to"
  report_checks -path_delay max -through [inside_pins $from xout_data* output] -through [inside_pins $to xin_data* input] \
    -format full_clock_expanded -digits 3
}

if {$failures} {
  puts "flat_timing: $failures failed at $role, threshold $threshold ns"
  exit 1
}
puts "flat_timing: all passed at $role"
