# setup and hold at the inputs, derated and by transition
# write_timing_model sets every timing derate aside while it times the block, and writes each setup and hold
# constraint as one number for an input transition of 0. Each constraint is timed again here with the derates, by the
# model's own formula (capture clock latency, data delay from the input, the register's check), at every pair of the
# clock and data transitions, and that table replaces the model's number. The delays to the outputs stay underated,
# since the level above derates the model's arcs as it does its own cells.

proc check_margin {end} {
  set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  if {[$end min_max] eq "max"} {
    return [expr {$data - [$end target_clk_delay] + [$end margin]}]
  }
  return [expr {[$end target_clk_delay] - $data + [$end margin]}]
}

# the model's check at a path end, kept when its margin is the largest of its key
# The model sets the port delays aside and keeps every other end with a capture clock, such as a path delay that ends
# at a register (the top's presetn). It writes a check of the long paths as setup and one of the short paths as hold,
# whatever the register's own check.
proc keep_check {found_name name edge side end} {
  upvar $found_name found
  if {[[$end pin] is_top_level_port] || [$end target_clk] eq "NULL"} return
  set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
  set type [expr {$side eq "max" ? "setup" : "hold"}]_$clock_edge
  set margin [check_margin $end]
  foreach source [[$end target_clk] sources] {
    set key [list $name [get_full_name $source] $type $edge]
    if {![dict exists $found $key] || $margin > [dict get $found $key]} {
      dict set found $key $margin
    }
  }
}

# the largest margin of each input, related clock pin, check and data edge
# Searching from each input on its own took 18 minutes a pair of transitions on the top (1110 inputs, 0.3 s a
# search), so all inputs are searched together, and each input's worst path to each endpoint stands for the search
# from that input alone. An endpoint that reaches the path count may have left out some inputs' paths, so every input
# in its fan-in is searched on its own.
proc input_margins {} {
  set path_count 1000
  set ports {}
  foreach port [all_inputs -no_clocks] {
    dict set ports [get_full_name $port] $port
  }
  set found {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set worst {}
      set counts {}
      foreach end [find_timing_paths -path_delay $side -${edge}_from [dict values $ports] -group_path_count 100000000 \
          -endpoint_path_count $path_count] {
        dict incr counts [$end pin]
        set pair [list [get_full_name [[[$end path] start_path] pin]] [$end pin]]
        if {![dict exists $worst $pair] || [$end slack] < [[dict get $worst $pair] slack]} {
          dict set worst $pair $end
        }
      }
      set alone {}
      dict for {pin count} $counts {
        if {$count < $path_count} continue
        foreach start [sta::get_fanin -to $pin -flat -startpoints_only] {
          set name [get_full_name $start]
          if {[dict exists $ports $name]} {
            dict set alone $name 1
          }
        }
      }
      dict for {pair end} $worst {
        set name [lindex $pair 0]
        if {![dict exists $alone $name]} {
          keep_check found $name $edge $side $end
        }
      }
      foreach name [dict keys $alone] {
        foreach end [find_timing_paths -path_delay $side -${edge}_from [dict get $ports $name] -group_path_count 100000 \
            -endpoint_path_count 1] {
          keep_check found $name $edge $side $end
        }
      }
    }
  }
  return $found
}

# the tables, keyed by input, related pin, timing type and data edge, at every clock transition on every clock port
proc input_check_tables {clock_ports clock_slews data_slews} {
  set tables {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew [all_inputs -no_clocks]
      dict for {key margin} [input_margins] {
        dict lappend tables $key [format %.5f [sta::time_sta_ui $margin]]
      }
    }
  }
  set points [expr {[llength $clock_slews] * [llength $data_slews]}]
  dict for {key values} $tables {
    if {[llength $values] != $points} {
      error "[join $key] timed at [llength $values] of $points transitions"
    }
  }
  return $tables
}

proc check_axis {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# every check of the model rewritten exactly once, with a template of its own
proc rewrite_input_checks {model tables template clock_slews data_slews} {
  set stream [open $model]
  set lines [split [read $stream] \n]
  close $stream
  set written 0
  set pin ""
  set related ""
  set type ""
  set key ""
  set template_written 0
  set patched {}
  foreach line $lines {
    if {!$template_written && [regexp {^  (lu_table_template|type|cell) ?\(} $line]} {
      lappend patched "  lu_table_template($template) \{" "    variable_1 : related_pin_transition;" \
        "    variable_2 : constrained_pin_transition;" "    index_1(\"[check_axis $clock_slews]\");" \
        "    index_2(\"[check_axis $data_slews]\");" "  \}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("(.*)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      set key [list $pin $related $type $edge]
      if {![dict exists $tables $key]} {
        error "$model: no derated $type $edge constraint for $pin against $related"
      }
      set line "$indent${edge}_constraint($template) \{"
      lappend patched $line "$indent  index_1(\"[check_axis $clock_slews]\");" "$indent  index_2(\"[check_axis $data_slews]\");"
      continue
    } elseif {$key ne "" && [regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
      set rows {}
      set values [dict get $tables $key]
      for {set row 0} {$row < [llength $clock_slews]} {incr row} {
        set first [expr {$row * [llength $data_slews]}]
        lappend rows "\"[join [lrange $values $first [expr {$first + [llength $data_slews] - 1}]] ", "]\""
      }
      set line "${indent}values([join $rows ", "]);"
      dict unset tables $key
      set key ""
      incr written
    }
    lappend patched $line
  }
  if {[dict size $tables] || $written == 0} {
    error "$model: $written constraints rewritten, [dict size $tables] timed ones found no place"
  }
  set stream [open $model.tmp w]
  puts -nonewline $stream [join $patched \n]
  close $stream
  file rename -force $model.tmp $model
  puts "derated setup and hold: $written constraints at the inputs, each at\
    [expr {[llength $clock_slews] * [llength $data_slews]}] transitions"
  return $written
}
