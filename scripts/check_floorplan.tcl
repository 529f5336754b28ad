# usage: openroad -exit scripts/check_floorplan.tcl with CHECK_DB (a placed database) and CHECK_LEVEL (vmem_slice or vmem_top)
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# level targets
# vmem_slice: 52% starting utilization, SRAMs in two rows of MY and R0 pairs, port edge north, signals up to M6
# vmem_top: slices R0 below the band and R180 above it, signals up to M7
if {$level eq "vmem_slice"} {
  set top_layer M6
  set macro_master fakeram7_256x34
  set macro_count 8
  set utilization_target 0.52
  set halo 2.0
  set outline {66.000 120.150}
} elseif {$level eq "vmem_top"} {
  set top_layer M7
  set macro_master vmem_slice
  set macro_count 8
  set utilization_target ""
  set halo 0.0
  set outline {304.128 331.830}
} else {
  error "unknown level $level"
}
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline, fixed at RTL freeze and taller than wide
set die_width [um [$die dx]]
set die_height [um [$die dy]]
lassign $outline outline_width outline_height
if {$die_height <= $die_width} {
  fail [format "outline: %.3f x %.3f um is not taller than wide" $die_width $die_height]
} elseif {abs($die_width - $outline_width) > 0.0005 || abs($die_height - $outline_height) > 0.0005} {
  fail [format "outline: %.3f x %.3f um, frozen at %.3f x %.3f um" $die_width $die_height $outline_width $outline_height]
} else {
  pass [format "outline: %.3f x %.3f um, taller than wide" $die_width $die_height]
}

# utilization
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($macro_area + $cell_area) / $core_area}]
set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$utilization_target ne ""} {
  if {$property eq "NULL"} {
    fail "utilization: the floorplan recorded no starting utilization"
  } elseif {abs([$property getValue] - $utilization_target) > 0.005} {
    fail [format "utilization: starting %.3f, target %.2f" [$property getValue] $utilization_target]
  } else {
    pass [format "utilization: starting %.3f, placed %.3f" [$property getValue] $placed_utilization]
  }
  if {$placed_utilization > $utilization_target + 0.15} {
    fail [format "utilization: placed %.3f is more than 15 points over the start" $placed_utilization]
  }
}

# macros
set ok 1
if {[llength $macros] != $macro_count} {
  fail "macros: [llength $macros] of $macro_master, expected $macro_count"
  set ok 0
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    fail "macros: [$inst getName] is a [[$inst getMaster] getName]"
    set ok 0
  }
  if {![$inst isFixed]} {
    fail "macros: [$inst getName] is not fixed"
    set ok 0
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: [$inst getName] lies outside the core"
    set ok 0
  }
}

# orientation
# slice: each row reads MY R0 MY R0 from west to east, so that every pair's pins face the column between them
# top: slices below the band are R0 and those above it R180
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {$level eq "vmem_slice"} {
  if {[dict size $rows] != 2} {
    fail "orientation: SRAMs stand in [dict size $rows] rows, expected 2"
    set ok 0
  }
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set orientations [lmap inst $row {$inst getOrient}]
    if {$orientations ne {MY R0 MY R0}} {
      fail "orientation: row at [um $y] um reads $orientations, expected MY R0 MY R0"
      set ok 0
    }
  }
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    set expected [expr {[[$inst getBBox] yMin] < $middle ? "R0" : "R180"}]
    if {[$inst getOrient] ne $expected} {
      fail "orientation: [$inst getName] is [$inst getOrient], expected $expected"
      set ok 0
    }
  }
}
if {$ok} { pass "macros: [llength $macros] placed, fixed and oriented" }

# keep-outs
# no row may start within the halo of a macro
set ok 1
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > [$box xMin] - $margin && [$rbox xMin] < [$box xMax] + $margin &&
        [$rbox yMax] > [$box yMin] - $margin && [$rbox yMin] < [$box yMax] + $margin} {
      fail "keep-out: row [$row getName] enters the $halo um halo of [$inst getName]"
      set ok 0
      break
    }
  }
}
if {$ok} { pass "keep-outs: no row within $halo um of a macro" }

# pin sides and layers
proc side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set ok 1
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set where [side $box]
      if {$supply} {
        if {$level eq "vmem_slice" && [$layer getName] ne "M7"} {
          fail "pins: supply pin $name on [$layer getName], expected M7"
          set ok 0
        }
        continue
      }
      incr counted
      if {[$layer getRoutingLevel] > $top_routing} {
        fail "pins: $name on [$layer getName], above $top_layer"
        set ok 0
      }
      if {$level eq "vmem_slice"} {
        if {[string match xout_data* $name]} {
          set expected west
        } elseif {[string match xin_data* $name]} {
          set expected east
        } else {
          set expected north
        }
        if {$where ne $expected} {
          fail "pins: $name on the $where edge, expected $expected"
          set ok 0
        } elseif {$expected ne "north" && [$box yMin] < [$die yMax] - 0.3 * [$die dy]} {
          fail "pins: $name is [format %.2f [um [expr {[$die yMax] - [$box yMin]}]]] um from the port-edge corner"
          set ok 0
        }
      } else {
        if {[string match rd_* $name]} {
          set expected east
        } elseif {[string match req_* $name] || [string match fill_* $name]} {
          set expected west
        } else {
          set expected south
        }
        if {$where ne $expected} {
          fail "pins: $name on the $where edge, expected $expected"
          set ok 0
        }
      }
    }
  }
}
if {$ok} { pass "pins: $counted signal pins on their edges and layers" }

# routing layers
set ok 1
if {[$block getMaxRoutingLayer] > $top_routing} {
  fail "routing: the block allows signals up to routing level [$block getMaxRoutingLayer], above $top_layer"
  set ok 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # the layer of every wire step, read back through the wire's encoding
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
      fail "routing: [$net getName] has wire on [$layer getName]"
      set ok 0
      break
    }
  }
}
if {$ok} { pass "routing: signals on $top_layer and below" }

# scan chains
# a chain runs from scan_in through SI and QN of each scan flop to scan_out, through buffers only
# at the top a chain also passes through a slice, from its scan_in pin to its scan_out pin
proc next_pins {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in"} {
        lappend found $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match SDFL* $master]} { incr scan_flops }
  if {[regexp {^DFF[HL]Q} $master]} { incr plain_flops }
}
if {$plain_flops} {
  fail "scan: $plain_flops flops have no scan input"
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} { lappend chains $bterm }
}
set chained 0
foreach start $chains {
  set length 0
  set through {}
  set net [$start getNet]
  set end ""
  while {$net ne "NULL"} {
    set flops {}
    set ports {}
    foreach item [next_pins $net] {
      if {[string match *dbBTerm* $item]} { lappend ports $item } else { lappend flops $item }
    }
    if {[llength $flops] == 1 && [[[lindex $flops 0] getMaster] isBlock]} {
      set macro [lindex $flops 0]
      if {$macro in $through} {
        fail "scan: chain from [$start getName] passes [$macro getName] twice"
        break
      }
      lappend through $macro
      set net [[$macro findITerm scan_out] getNet]
    } elseif {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      incr length
      if {$length > $scan_flops} {
        fail "scan: chain from [$start getName] loops"
        break
      }
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [string match scan_out* [[lindex $ports 0] getName]]} {
      set end [[lindex $ports 0] getName]
      break
    } else {
      fail "scan: chain from [$start getName] forks or breaks after $length flops"
      break
    }
  }
  if {$end ne ""} {
    set names {}
    foreach macro $through { lappend names [$macro getName] }
    pass [string trim "scan: [$start getName] to $end through $length flops [join $names {, }]"]
    incr chained $length
  } elseif {$net eq "NULL"} {
    fail "scan: chain from [$start getName] ends on an open net after $length flops"
  }
}
if {$chained != $scan_flops} {
  fail "scan: chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
