# Hand-off abstract and LVS netlist of the die

set_thread_count 4
set out $::env(HANDOFF_DIR)
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# write the LVS netlist with every cell and supply pin
set lvs_netlist $out/sibillini_chip_lvs.v
write_verilog -include_pwr_gnd $lvs_netlist
puts "hand-off: LVS netlist in $lvs_netlist"

# find the bond pads and the net of each
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad_* [[$inst getMaster] getName]]} {
    lappend bond_pads $inst
  }
}
if {[llength $bond_pads] == 0} {
  utl::error FLW 80 "No bond pad in the final database."
}

# The abstract is for bonding and packaging, so each port keeps only its bond pads as pins.
# The database's own port shapes (the pad pin, the supply straps) are dropped in this session.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# put a pin on each bond pad's top metal
foreach inst $bond_pads {
  set iterm [lindex [$inst getITerms] 0]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    utl::error FLW 81 "Bond pad [$inst getName] is on no net."
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 82 "Bond pad [$inst getName] is on net [$net getName] with [llength $bterms] chip ports, one expected."
  }

  # find the top layer of the pad pin
  set top_layer "NULL"
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$top_layer == "NULL" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        set top_layer $layer
      }
    }
  }
  set shape [$iterm getBBox]
  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  odb::dbBox_create $bpin $top_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  $bpin setPlacementStatus FIRM
}

# check that every port has a bond pad
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 83 "Chip port [$bterm getName] has no bond pad."
  }
}
puts "hand-off: [llength $bond_pads] bond pads as pins of [llength [$block getBTerms]] chip ports"

# write the abstract
set abstract $out/sibillini_chip.lef
write_abstract_lef -bloat_occupied_layers $abstract
puts "hand-off: abstract in $abstract"
