# Scan flops and clock-gate test enables

# The swap runs before the power grid, because the kit's scan_replace crashes
# once the grid is built, and the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_insert: no scan_en net"
}

# Replace every flop by its scan twin, enabled from scan_en
# sg13g2_sdfrbpq_1 has the pins of sg13g2_dfrbpq_1 plus SCD and SCE, so the
# instance is made anew under the same name with the same connections.
proc replace_master {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    if {$master ne "sg13g2_dfrbpq_1"} {
      error "scan_insert: [$inst getName] is a $master, which has no scan twin here"
    }
    set flop [replace_master $block $inst $scan_master]
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
  }
}

# Join the test enable of every clock gate to scan_en
# Synthesis tied the inferred gates' SCE low; the RTL's own gates already have scan_en.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ties [$driver getInst]
      }
    }
    $enable disconnect
  }
  $enable connect $scan_enable
  incr joined
}

# Remove the tie cells that no longer drive anything
set removed 0
# In name order: a handle's text holds a memory address, and destroying in
# that order left the database's free lists, and so every later stage,
# different from run to run
foreach name [lsort -unique [lmap tie $ties {$tie getName}]] {
  set tie [$block findInst $name]
  if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$tie findITerm L_LO] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_insert: $swapped flops swapped, $joined clock gates joined to scan_en, $removed tie cells removed"
