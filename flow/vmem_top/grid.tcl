set build [file normalize $::env(TOP_BUILD)]

# upper power mesh of the routed top, widened after routing
# sign-off read a static drop of 3.74% on VDD and 3.20% on VSS on the routed top, against 2%, with M8 and M9 straps
# 1.6 um wide at a 20 um pitch (Top routing, section Static IR drop). M8 and M9 carry no signal (routing layers M2-M7),
# so their straps are drawn again here without a new placement or route: 1.8 um wide, 1.2 um apart, at a 6 um pitch.
# The kit allows 2.0 um at most on M8 and M9, and 1.0 um of spacing between wide straps.
# Every shape below M8 stays as routed: this stage stops if one differs.
# GRID_FROM names the routed stage: repair_fix or repair for the slew repair, route, or fix for the hold ECO and its clean-up
set grid_from [expr {[info exists ::env(GRID_FROM)] ? $::env(GRID_FROM) : "route"}]
read_db $build/$grid_from/$grid_from.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set upper {M8 M9}

# each supply shape as layer or via name, net and box
proc supply_shapes {} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[$::block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set what [$via getName]
        } else {
          set what [[$box getTechLayer] getName]
        }
        lappend shapes [list $name $what [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}
# the shapes that this stage keeps: all but the M8 and M9 straps and the vias onto M8 and from it to M9
proc kept {shapes} {
  return [lsort [lsearch -all -inline -not -regexp $shapes {^\S+ (M8|M9|via7_8_\S+|via8_9_\S+) }]]
}
set routed [supply_shapes]
set routed_m7 [lsearch -all -inline -index 1 -exact $routed M7]

# the power grid stage's definition (pdn.tcl) with the wider M8 and M9 straps
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slice -macro -cells vmem_slice
add_pdn_connect -grid slice -layers {M7 M8}
pdngen -ripup
pdngen

# pdngen trims the M7 straps to their last crossing, which moves with the new M8 straps: the routed M7 straps are put
# back, and a via onto M8 that no routed M7 strap or slice supply pin holds is taken out
set m7 [$tech findLayer M7]
foreach box [lsearch -all -inline -index 1 -exact [supply_shapes] M7] {
  lassign $box name what x0 y0 x1 y1
  foreach wire [[$block findNet $name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox xMin] == $x0 && [$sbox yMin] == $y0
          && [$sbox xMax] == $x1 && [$sbox yMax] == $y1} {
        odb::dbSBox_destroy $sbox
        break
      }
    }
  }
}
foreach box $routed_m7 {
  lassign $box name what x0 y0 x1 y1 type
  set wire [lindex [[$block findNet $name] getSWires] 0]
  odb::dbSBox_create $wire $m7 $x0 $y0 $x1 $y1 $type
}
proc inside_any {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
  }
  return 0
}
# a master's box where its instance stands
proc placed_box {inst box} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { set r [list $x0 $y0 $x1 $y1] }
    MX { set r [list $x0 [expr {[$master getHeight] - $y1}] $x1 [expr {[$master getHeight] - $y0}]] }
    MY { set r [list [expr {[$master getWidth] - $x1}] $y0 [expr {[$master getWidth] - $x0}] $y1] }
    R180 {
      set r [list [expr {[$master getWidth] - $x1}] [expr {[$master getHeight] - $y1}] \
        [expr {[$master getWidth] - $x0}] [expr {[$master getHeight] - $y0}]]
    }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
  lassign $r x0 y0 x1 y1
  return [list [expr {$x0 + [$bbox xMin]}] [expr {$y0 + [$bbox yMin]}] [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}]]
}
set holders [dict create VDD {} VSS {}]
foreach box $routed_m7 {
  lassign $box name what x0 y0 x1 y1
  dict lappend holders $name [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vmem_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m7} continue
        dict lappend holders [$net getName] [placed_box $inst $geometry]
      }
    }
  }
}
set dropped 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![string match via7_8_* [$via getName]]} continue
      # the via's M7 enclosure
      set held 0
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m7} continue
        set x [expr {[$sbox xMin] + ([$sbox xMax] - [$sbox xMin]) / 2}]
        set y [expr {[$sbox yMin] + ([$sbox yMax] - [$sbox yMin]) / 2}]
        set held [inside_any [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] [dict get $holders $name]]
      }
      if {!$held} {
        odb::dbSBox_destroy $sbox
        incr dropped
      }
    }
  }
}
puts "grid: $dropped vias onto M8 without a routed M7 strap under them taken out"

set now [supply_shapes]
if {[kept $now] ne [kept $routed]} {
  set before [kept $routed]
  set after [kept $now]
  puts "grid: [llength $before] shapes below M8 as routed, [llength $after] now"
  foreach shape $before { set was($shape) 1 }
  foreach shape $after { set is($shape) 1 }
  foreach shape $after { if {![info exists was($shape)]} { puts "new: $shape" } }
  foreach shape $before { if {![info exists is($shape)]} { puts "gone: $shape" } }
  error "the supply shapes below M8 changed"
}
foreach what {M8 M9} {
  puts "grid: [llength [lsearch -all -index 1 -exact $now $what]] $what straps"
}
puts "grid: [llength [lsearch -all -regexp $now {^\S+ via7_8_}]] via arrays M7 to M8, [llength [lsearch -all -regexp $now {^\S+ via8_9_}]] M8 to M9"
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build/grid
write_db $build/grid/grid.odb
# no signal is routed here: the router's markers are those of the stage read
file copy -force $build/$grid_from/drc.rpt $build/grid/drc.rpt
