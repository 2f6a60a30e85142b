# Pad ring

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows inside the bond pads and the seal ring
set ::io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $::io_offset

# pads by instance name
set ::pad_by_name [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set ::pad_by_name [string map {\\ {}} [$inst getName]] [$inst getName]
  }
}

# Order a port side from its south or west corner. Its supply pads stand in the middle
# slots, which face the retry buffer that no signal crosses, and the transmit pads come
# first, nearest the retry buffer's end.
proc port_side_pads {port side} {
  set lanes {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lanes "g_p${port}_data\[$bit\].u_pad_tx"
  }
  lappend lanes u_pad_p${port}_tx_k
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lanes "g_p${port}_data\[$bit\].u_pad_rx"
  }
  lappend lanes u_pad_p${port}_rx_k
  set supplies [dict create \
    5 u_pad_iovss_${side}_0 \
    8 u_pad_vdd_${side}_0 \
    11 u_pad_vss_${side}_0 \
    14 u_pad_iovdd_${side}_0]
  set pads {}
  set slots [expr {[llength $lanes] + [dict size $supplies]}]
  for {set slot 0} {$slot < $slots} {incr slot} {
    if {[dict exists $supplies $slot]} {
      lappend pads [dict get $supplies $slot]
    } else {
      lappend pads [lindex $lanes 0]
      set lanes [lrange $lanes 1 end]
    }
  }
  return $pads
}

# Spread the pads of a row over equal slots, each pad on whole microns in the middle
# of its slot, so that an I/O filler stands between any two pads.
proc place_pad_row {row pads} {
  set die [[ord::get_db_block] getDieArea]
  set die_length [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]
  set row_start [expr {$::io_offset + $::env(IO_LENGTH)}]
  set slot [expr {($die_length - 2.0 * $row_start) / [llength $pads]}]
  if {$slot < $::env(IO_WIDTH) + 1.0} {
    utl::error FLW 1 "Row $row has no room for an I/O filler between its pads."
  }
  set index 0
  foreach name $pads {
    if {![dict exists $::pad_by_name $name]} {
      utl::error FLW 2 "Pad $name is not in the netlist."
    }
    set location [expr {$row_start + round($index * $slot + ($slot - $::env(IO_WIDTH)) / 2.0)}]
    set pattern [string map {[ \[ ] \]} [dict get $::pad_by_name $name]]
    place_pad -row $row -location $location $pattern
    incr index
  }
}

# port 1 west, port 2 south, port 3 east
place_pad_row IO_WEST [port_side_pads 1 west]
place_pad_row IO_SOUTH [port_side_pads 2 south]
place_pad_row IO_EAST [port_side_pads 3 east]

# clocks, reset, SPI and test north, with supplies in front of the keep-out
place_pad_row IO_NORTH {
  u_pad_vdd_north_0
  u_pad_rst_n
  u_pad_spi_sclk
  u_pad_spi_cs_n
  u_pad_vss_north_0
  u_pad_spi_mosi
  u_pad_spi_miso
  u_pad_core_clk
  u_pad_vdd_north_1
  u_pad_lane_clk
  u_pad_test_mode
  u_pad_scan_enable
  u_pad_vss_north_1
  u_pad_iovdd_north_0
  u_pad_vdd_north_2
  u_pad_iovss_north_0
  u_pad_vss_north_2
}

# check that every pad has a place
foreach name [dict keys $::pad_by_name] {
  set inst [[ord::get_db_block] findInst [dict get $::pad_by_name $name]]
  if {![$inst isPlaced]} {
    utl::error FLW 3 "Pad $name has no place in the ring."
  }
}

# corners and fillers
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads outside the pad cells
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] \
  [dict values $::pad_by_name]

# Put each signal port on the Metal5 shape of its pad's pin, which the kit draws on Metal2 to
# TopMetal2 under the bond pad. The bond pad stays cell geometry, so no port shape lies above Metal5.
set block [ord::get_db_block]
set port_layer [[$block getTech] findLayer Metal5]
foreach name [dict values $::pad_by_name] {
  set inst [$block findInst $name]
  set pad_pin [$inst findITerm pad]
  if {$pad_pin == "NULL" || [$pad_pin getNet] == "NULL"} {
    continue
  }
  set bterms [[$pad_pin getNet] getBTerms]
  if {[llength $bterms] != 1} {
    utl::error FLW 4 "Pad $name drives [llength $bterms] chip ports, one expected."
  }
  set bterm [lindex $bterms 0]

  # The kit draws the pin as one rectangle on every layer, so the placed pin's box is its
  # Metal5 shape. Stop if a master draws it otherwise.
  set metal5_boxes 0
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    set pin_box [$mpin getBBox]
    foreach box [$mpin getGeometry] {
      if {[$box xMin] != [$pin_box xMin] || [$box yMin] != [$pin_box yMin] ||
          [$box xMax] != [$pin_box xMax] || [$box yMax] != [$pin_box yMax]} {
        utl::error FLW 5 "Pad $name has pin shapes of different sizes."
      }
      if {[$box getTechLayer] eq $port_layer} {
        incr metal5_boxes
      }
    }
  }
  if {$metal5_boxes != 1} {
    utl::error FLW 6 "Pad $name has $metal5_boxes Metal5 shapes on its pad pin, one expected."
  }
  set shape [$pad_pin getBBox]

  # replace any earlier pin of the port
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  $bpin setPlacementStatus FIRM
}

remove_io_rows
