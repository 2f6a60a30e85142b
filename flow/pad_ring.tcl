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

# chip ports on the pads
set pad_pins {}
foreach name [dict values $::pad_by_name] {
  set inst [[ord::get_db_block] findInst $name]
  set pad_pin [$inst findITerm pad]
  if {$pad_pin != "NULL" && [$pad_pin getNet] != "NULL"} {
    lappend pad_pins [get_pins -of_objects [get_cells $name] -filter "name == pad"]
  }
}
place_io_terminals $pad_pins

# keep one pin a signal port, on its bond pad, since the router's checker takes one pin a port;
# supply ports keep a pin on every supply pad
foreach bterm [[ord::get_db_block] getBTerms] {
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND} || [llength $bpins] < 2} {
    continue
  }
  set widest [lindex $bpins 0]
  foreach bpin $bpins {
    if {[[$bpin getBBox] area] > [[$widest getBBox] area]} {
      set widest $bpin
    }
  }
  foreach bpin $bpins {
    if {$bpin ne $widest} {
      odb::dbBPin_destroy $bpin
    }
  }
}

remove_io_rows
