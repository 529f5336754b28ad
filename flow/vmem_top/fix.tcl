set build [file normalize $::env(TOP_BUILD)]

# the nets at a detailed route's markers routed again, as a scripted ECO on the routed database
# FIX_FROM names the routed stage and FIX_STAGE the stage written: repair and repair_fix in the default path, eco and fix
# after the parked hold ECO. The hold ECO's detailed route ended its 30 passes with 7 markers, all in the crowded fill pin
# registers on the west edge (Top routing, section Hold ECO); the slew repair's route of commit a4516f7 ended with 1, an
# M3 spacing marker between a signal net and VSS on the west edge (Sign-off from a clean build). The wires of every net
# that a marker names, and of every net on a cell within FIX_REACH um of a marker, are routed again. With no marker this
# stage writes the routed stage's database unchanged.
set fix_from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "eco"}]
set fix_stage [expr {[info exists ::env(FIX_STAGE)] ? $::env(FIX_STAGE) : "fix"}]
read_db $build/$fix_from/$fix_from.odb
set block [ord::get_db_block]
set fix_reach [expr {[info exists ::env(FIX_REACH)] ? $::env(FIX_REACH) : 2.0}]
set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir $build/$fix_stage

# markers of the routed stage: their nets, cells and boxes
set nets [dict create]
set boxes {}
set markers 0
set report [open $build/$fix_from/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match violation* $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      lassign [split $source :] kind name
      if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "marker net $name not found" }
        if {[$net getSigType] in {SIGNAL CLOCK}} { dict set nets $name $net }
      } elseif {$kind eq "inst"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "marker cell $name not found" }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
      } else {
        error "marker source not understood: $source"
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  } elseif {[string trim $line] ne ""} {
    error "marker report line not understood: $line"
  }
}
close $report
if {[llength $boxes] != $markers} {
  error "$markers markers but [llength $boxes] boxes in the marker report of $fix_from"
}
puts "fix: $markers markers of the route of $fix_from"

if {$markers} {
  # the cells near each marker
  set dbu [$block getDbUnitsPerMicron]
  set near 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set reach [expr {round($fix_reach * $dbu)}]
      if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach || [$cell yMax] < $y0 - $reach
          || [$cell yMin] > $y1 + $reach} continue
      incr near
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
      }
      break
    }
  }
  puts "fix: $near cells within $fix_reach um of a marker, [dict size $nets] nets to route again"

  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  detailed_route -output_drc $build/$fix_stage/drc.rpt -droute_end_iter 30 -verbose 1
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
} else {
  file copy -force $build/$fix_from/drc.rpt $build/$fix_stage/drc.rpt
}

# the markers left, for the log; sign-off's routing check judges the database
set left 0
set report [open $build/$fix_stage/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match violation* $line]} { incr left }
}
close $report
puts "fix: $left markers left"
write_db $build/$fix_stage/$fix_stage.odb
