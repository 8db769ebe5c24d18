# Diodes at the input ports

# Place a diode beside the first cell of every input
# The LEF abstract carries no antenna values, so the chip's net into a block
# input would be judged against no diode at the chip while both levels pass
# alone. The detailed placement after this legalizes the diodes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {$net eq "NULL" || ![llength $loads]} {
    error "port_diodes: input [$bterm getName] drives no cell"
  }
  set first [[lindex $loads 0] getInst]
  set diode [odb::dbInst_create $block $diode_master "port_diode_$port_diodes"]
  [$diode findITerm A] connect $net
  lassign [$first getLocation] x y
  $diode setOrient [$first getOrient]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr port_diodes
}
global_connect
puts "port_diodes: $port_diodes diodes at input ports"
