# Power grid

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ring and top straps fed by the six VDD and six VSS core pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
# The two rings stand 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um over a run
# of more than 50 um.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps east-west over the unrotated SRAMs, across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Build the straps over the rotated retry buffers in a second pass with Metal5 turned
# upright, because their supply pins run east-west and a strap follows its layer's
# direction. The grid already built stays as it is.
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name sram_rotated -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram_rotated -layer Metal5 -width 4.0 -pitch 20.0 -offset 3.0 \
  -starts_with POWER
add_pdn_connect -grid sram_rotated -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rotated -layers {Metal5 TopMetal2}

# The ring reaches the VDD rail of the pad ring at most pads, but not its VSS rail, which
# lies between that rail and the ring on TopMetal1. Join VSS at every pad, and VDD once more
# at each VDD pad, with straps drawn here and given vias by the second pass. Each strap takes
# the widest gap between other nets' wires over its pad. VDD leaves the VDD pad's TopMetal2
# pin on TopMetal2. VSS rises from the TopMetal1 rail to TopMetal2 on the west and east, and
# stays on TopMetal1 on the north and south, where the ring runs on TopMetal2, so that no
# strap crosses the other net's ring on its own layer.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Return the core-facing edge of a net's ring wire on one side.
proc ring_edge {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set edge {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "RING"} {
        continue
      }
      switch $side {
        west {
          if {[$box xMax] < [$core xMin]} { lappend edge [$box xMax] }
        }
        east {
          if {[$box xMin] > [$core xMax]} { lappend edge [$box xMin] }
        }
        south {
          if {[$box yMax] < [$core yMin]} { lappend edge [$box yMax] }
        }
        north {
          if {[$box yMin] > [$core yMax]} { lappend edge [$box yMin] }
        }
      }
    }
  }
  if {[llength $edge] == 0} {
    utl::error FLW 30 "No $net ring wire on the $side side."
  }
  return [lindex [lsort -integer $edge] [expr {$side == "west" || $side == "south" ? "end" : 0}]]
}

# Return the widest span along the pad, as {low high}, that no other net's wire on the layer
# crosses within the given box.
proc free_span {net layer box along_x low high} {
  set spacing [ord::microns_to_dbu 3.0]
  set taken {}
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getName] == $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] != $layer} {
          continue
        }
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
          continue
        }
        if {$along_x} {
          lappend taken [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
        } else {
          lappend taken [list [expr {[$shape yMin] - $spacing}] [expr {[$shape yMax] + $spacing}]]
        }
      }
    }
  }
  set best {0 0}
  set start $low
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    lassign $span from to
    set end [expr {min($from, $high)}]
    if {$end - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $end]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# Return a box given in depths from a pad's core-facing edge toward the core (negative
# inside the pad) and in a span along the pad.
proc depth_box {side pad_edge near far low high} {
  switch $side {
    west { return [list [expr {$pad_edge + $near}] $low [expr {$pad_edge + $far}] $high] }
    east { return [list [expr {$pad_edge - $far}] $low [expr {$pad_edge - $near}] $high] }
    south { return [list $low [expr {$pad_edge + $near}] $high [expr {$pad_edge + $far}]] }
    north { return [list $low [expr {$pad_edge - $far}] $high [expr {$pad_edge - $near}]] }
  }
}

# Return the strap's span, as {low high}, fitted to the net's own wires on the layer within the
# given box and the free span {first last}. A wire less than the layer's spacing away is joined by
# widening the strap to it, since the notch between them breaks the spacing rule, or where that
# leaves the free span, the strap steps back to the spacing. A wire that runs with the strap over
# most of its depth would widen the joined metal past the width that needs a slit, so the strap
# gives way to it.
proc own_net_span {net layer box along_x low high first last} {
  set spacing [ord::microns_to_dbu [expr {$layer == "TopMetal1" ? 1.64 : 2.0}]]
  set slit_free [ord::microns_to_dbu 28.0]
  lassign $box x0 y0 x1 y1
  set depth [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]
  set near {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != $layer} {
        continue
      }
      if {$along_x} {
        set overlap [expr {min($y1, [$shape yMax]) - max($y0, [$shape yMin])}]
        set from [$shape xMin]
        set to [$shape xMax]
      } else {
        set overlap [expr {min($x1, [$shape xMax]) - max($x0, [$shape xMin])}]
        set from [$shape yMin]
        set to [$shape yMax]
      }
      if {$overlap <= 0 || $to < $low - $spacing || $from > $high + $spacing} {
        continue
      }
      lappend near [list $from $to $overlap]
    }
  }

  # give way to parallel wires of the net
  foreach wire $near {
    lassign $wire from to overlap
    if {$overlap < $depth / 2} {
      continue
    }
    if {max($high, $to) - min($low, $from) <= $slit_free} {
      continue
    }
    if {$from + $to > $low + $high} {
      set low [expr {max($low, max($high, $to) - $slit_free)}]
    } else {
      set high [expr {min($high, min($low, $from) + $slit_free)}]
    }
  }

  # join wires of the net that leave a notch, unless the joined strap would be wider than the width
  # that needs a slit
  foreach wire $near {
    lassign $wire from to overlap
    if {$from > $high && $from - $high < $spacing} {
      set high [expr {$from <= $last && $from - $low <= $slit_free ? $from : $from - $spacing}]
    }
    if {$to < $low && $low - $to < $spacing} {
      set low [expr {$to >= $first && $high - $to <= $slit_free ? $to : $to + $spacing}]
    }
  }
  return [list $low $high]
}

# draw a supply box
proc supply_box {net layer box} {
  set swire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$box STRIPE
}

# straps no wider than the joined metal may be (own_net_span), below the kit's 30 um slit width
set strap_width [ord::microns_to_dbu 28.0]
set straps 0
set pad_straps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "sg13g2_IOPadVdd"} {
    lappend pad_straps $inst VDD
  }
  if {[string match sg13g2_IOPad* $master]} {
    lappend pad_straps $inst VSS
  }
}
foreach {inst net} $pad_straps {
  set pad [$inst getBBox]
  if {[$pad xMax] <= [$core xMin]} {
    set side west
    set pad_edge [$pad xMax]
  } elseif {[$pad xMin] >= [$core xMax]} {
    set side east
    set pad_edge [$pad xMin]
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south
    set pad_edge [$pad yMax]
  } else {
    set side north
    set pad_edge [$pad yMin]
  }
  set along_x [expr {$side == "south" || $side == "north"}]
  set ring [ring_edge $net $side]
  set reach [expr {abs($ring - $pad_edge)}]
  set layer [expr {$net == "VSS" && $along_x ? "TopMetal1" : "TopMetal2"}]
  set margin [ord::microns_to_dbu 8.0]
  set low [expr {($along_x ? [$pad xMin] : [$pad yMin]) + $margin}]
  set high [expr {($along_x ? [$pad xMax] : [$pad yMax]) - $margin}]

  # depth into the pad: the TopMetal2 pin of VDD or the TopMetal1 rail of VSS
  set inside [ord::microns_to_dbu [expr {$net == "VDD" ? -37.5 : -16.0}]]
  set probe [depth_box $side $pad_edge $inside $reach $low $high]
  lassign [free_span $net $layer $probe $along_x $low $high] from to
  if {$to - $from < [ord::microns_to_dbu 10.0]} {
    utl::error FLW 31 "No room for a supply strap at pad [$inst getName]."
  }
  set middle [expr {($from + $to) / 2}]
  set width [expr {min($strap_width, $to - $from)}]
  set low [expr {$middle - $width / 2}]
  set high [expr {$middle + $width / 2}]
  lassign [own_net_span $net $layer $probe $along_x $low $high $from $to] low high
  supply_box $net $layer [depth_box $side $pad_edge $inside $reach $low $high]

  # TopMetal1 landing on the VSS rail under a TopMetal2 strap
  if {$net == "VSS" && !$along_x} {
    set rail_near [ord::microns_to_dbu -18.0]
    set rail_far [ord::microns_to_dbu -4.0]
    supply_box $net TopMetal1 [depth_box $side $pad_edge $rail_near $rail_far $low $high]
  }
  incr straps
}
utl::info FLW 32 "Drew $straps straps between the ring and the pads."
add_pdn_connect -grid built -layers {TopMetal1 TopMetal2}

pdngen
$metal5 setDirection HORIZONTAL

# Return the boxes where one pin of an instance has shapes on both TopMetal1 and TopMetal2.
proc top_pin_overlaps {inst} {
  set transform [$inst getTransform]
  set overlaps {}
  foreach iterm [$inst getITerms] {
    set shapes [dict create TopMetal1 {} TopMetal2 {}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {![dict exists $shapes $layer]} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        dict lappend shapes $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach lower [dict get $shapes TopMetal1] {
      foreach upper [dict get $shapes TopMetal2] {
        set box [list [expr {max([lindex $lower 0], [lindex $upper 0])}] [expr {max([lindex $lower 1], [lindex $upper 1])}] \
          [expr {min([lindex $lower 2], [lindex $upper 2])}] [expr {min([lindex $lower 3], [lindex $upper 3])}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
          lappend overlaps $box
        }
      }
    }
  }
  return $overlaps
}

# The kit's pad and bond pad cells join the TopMetal1 and TopMetal2 shapes of each of their pins with
# TopVia2 cuts of their own. A grid via placed where such a pin is drawn on both layers adds cuts off
# the cell's cut grid, which overlap and crowd the cell's and break the kit's TopVia2 width and space
# rules, so each such via is removed. The cell's own cuts join the two layers there.
set pin_overlaps {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getType] == "COVER"} {
    lappend pin_overlaps {*}[top_pin_overlaps $inst]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] != "TopMetal1"} {
        continue
      }
      foreach overlap $pin_overlaps {
        lassign $overlap x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
utl::info FLW 33 "Removed $removed grid vias from TopMetal1 to TopMetal2 on pad and bond pad pins."

# The flow runs pdngen once more after this script: leave it the built grid alone, which adds
# nothing.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing

# every cell and SRAM supply pin on the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
