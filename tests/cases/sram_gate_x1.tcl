# usage: openroad -exit tests/cases/sram_gate_x1.tcl with CASE_IN and CASE_OUT (databases)
# turns the clock gate in front of each SRAM's clock pin into the RTL's ICGx1, whose slew on that pin is several
# times the clock path limit; wires and locations stay as they are
read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
  set gate [[[$inst findITerm clk] getNet] getFirstDriverInst]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] \
    && [$gate swapMaster [$db findMaster ICGx1_ASAP7_75t_R]]} { incr swapped }
}
puts "SRAM clock gates turned to ICGx1: $swapped"
if {$swapped == 0} {
  puts "no SRAM clock gate found"
  exit 1
}
write_db $::env(CASE_OUT)
