# core_clk trunk drawing

# The trunk runs from the Metal3 shape of the pad's p2c pin down into the channel above the core,
# along it on Metal3 and down on Metal2 into the entry buffer's Metal1 input, 0.4 um wide all the
# way. The part above the core is held as special wiring through routing, so that the router
# routes round it and never narrows it at a pin. Placement checks take special wiring over a cell
# for a blocked layer, so flow/clock_trunk_land.tcl adds the piece over the buffer after the last
# placement, and flow/clock_trunk_wire.tcl turns the whole into the net's own wire after the
# last detailed route.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via2 [$tech findVia Via2_YY]
set ::trunk_grid 5

proc on_grid {value} {
  return [expr {int(round(double($value) / $::trunk_grid)) * $::trunk_grid}]
}

# Return the track of a layer nearest to a coordinate, along x or y.
proc nearest_track {layer axis value} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

# find the pad pin and the entry buffer's input
set clock_pad [$block findInst u_pad_core_clk]
set pad_pin [$clock_pad findITerm p2c]
set trunk_net [$pad_pin getNet]
set entry_buffer [$block findInst core_clock_entry]
if {$entry_buffer == "NULL"} {
  utl::error FLW 60 "No core_clk entry buffer to draw the trunk to."
}
set entry_pin [$entry_buffer findITerm A]
if {[$entry_pin getNet] != $trunk_net} {
  utl::error FLW 61 "The entry buffer's input is not on the pad's net [$trunk_net getName]."
}
if {[llength [$trunk_net getITerms]] != 2 || [llength [$trunk_net getBTerms]] != 0} {
  utl::error FLW 62 "The trunk net [$trunk_net getName] joins more than the pad and the entry buffer."
}

# height of the pad pin's Metal3 shape, which starts at the pad's core edge
set pin_height 0
foreach mpin [[$pad_pin getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] eq $metal3} {
      set pin_height [$box dy]
      set pin_width [$box dx]
    }
  }
}
if {$pin_height == 0} {
  utl::error FLW 63 "The pad pin p2c has no Metal3 shape."
}

# wire centre lines, width and ends
set width [expr {2 * [$metal3 getWidth]}]
set half [expr {$width / 2}]
set pad_box [$pad_pin getBBox]
set pad_x [on_grid [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set trunk_top [expr {[[$clock_pad getBBox] yMin] + $pin_height}]
set input_box [$entry_pin getBBox]
set input_x [nearest_track $metal2 x [expr {([$input_box xMin] + [$input_box xMax]) / 2}]]
set core [$block getCoreArea]
set channel_y [nearest_track $metal3 y [expr {([$core yMax] + [[$clock_pad getBBox] yMin]) / 2}]]
if {$width > $pin_width} {
  utl::error FLW 64 "The trunk is wider than the pad pin's Metal3 shape."
}

# The via's Metal1 enclosure must lie inside the buffer's input pin.
set enclosure_half 145
if {$input_x - $enclosure_half < [$input_box xMin] || $input_x + $enclosure_half > [$input_box xMax]} {
  utl::error FLW 65 "The trunk at x [ord::dbu_to_microns $input_x] um misses the entry buffer's input pin."
}

# shapes of the trunk, with the vias at the corner over the channel and on the input pin
set shapes [list \
  [list $metal3 [expr {$pad_x - $half}] [expr {$channel_y - $half}] [expr {$pad_x + $half}] $trunk_top] \
  [list $metal2 [expr {$input_x - $half}] [$core yMax] [expr {$input_x + $half}] [expr {$channel_y + $half}]]]
if {$input_x != $pad_x} {
  lappend shapes [list $metal3 [expr {min($pad_x, $input_x) - $half}] [expr {$channel_y - $half}] \
    [expr {max($pad_x, $input_x) + $half}] [expr {$channel_y + $half}]]
}
set vias [list [list $via2 $input_x $channel_y]]

# Stop if another net's special wiring lies within twice the minimum spacing of the trunk.
set clearance [expr {2 * 240}]
foreach net [$block getNets] {
  if {$net eq $trunk_net || ![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set hits [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
        } else {
          set hits [expr {[$box getTechLayer] eq $layer}]
        }
        if {$hits && [$box xMax] > $x0 - $clearance && [$box xMin] < $x1 + $clearance &&
            [$box yMax] > $y0 - $clearance && [$box yMin] < $y1 + $clearance} {
          utl::error FLW 66 "Supply wiring of [$net getName] on [$layer getName] lies in the core_clk trunk's way."
        }
      }
    }
  }
}

# draw the trunk as special wiring
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
$trunk_net setSpecial
foreach iterm [$trunk_net getITerms] {
  $iterm setSpecial
}
$trunk_net setDoNotTouch 1
set swire [odb::dbSWire_create $trunk_net ROUTED]
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
}
foreach via $vias {
  lassign $via tech_via x y
  odb::dbSBox_create $swire $tech_via $x $y NONE
}
utl::info FLW 67 [format "core_clk trunk drawn on %s from (%.3f, %.3f) over y %.3f to x %.3f um, %.2f um wide." \
  [$trunk_net getName] [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $trunk_top] \
  [ord::dbu_to_microns $channel_y] [ord::dbu_to_microns $input_x] [ord::dbu_to_microns $width]]
