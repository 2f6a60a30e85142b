# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains_per_side 8
set sides {1 west 2 south 3 east}

# find a pad's core-side net from its chip port
proc scan_pad_net {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 20 "No port $port for scan."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin != "NULL"} {
      return [list [$iterm getInst] [$pad_pin getNet]]
    }
  }
  utl::error FLW 21 "The pad of port $port has no pin $pin."
}

# find the output pin that drives a net
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net up through buffers, inverters and clock gates to the cell or port that
# starts its tree. The root names the tree and the count of inverters gives the active edge.
proc scan_clock_root {net} {
  set inversions 0
  while {1} {
    set driver [scan_net_driver $net]
    if {$driver == "NULL"} {
      return [list "port [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_[0-9]+$} $master -> kind]} {
      if {$kind == "inv"} {
        incr inversions
      }
      set input_pin [expr {$kind == "slgcp" ? "CLK" : "A"}]
      set net [[$inst findITerm $input_pin] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
}

# give the centre of an instance
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# give the position of a point along a Hilbert curve of 2^16 cells a side
proc scan_hilbert {x y} {
  set index 0
  for {set size 32768} {$size > 0} {set size [expr {$size / 2}]} {
    set right [expr {($x & $size) > 0}]
    set up [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {65535 - $x}]
        set y [expr {65535 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# distance from a point to the core edge of a port side
proc scan_edge_distance {core side x y} {
  switch $side {
    1 {return [expr {$x - [$core xMin]}]}
    2 {return [expr {$y - [$core yMin]}]}
    3 {return [expr {[$core xMax] - $x}]}
  }
}

# Manhattan distance between two points
proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# stitch once only
if {[$block findInst scan_out_p1_0] != "NULL"} {
  utl::error FLW 29 "The scan chains are stitched already."
}

# collect the scan flops with their tree, place and curve position
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set scale [expr {65535.0 / max($core_width, $core_height)}]
set flops {}
set clock_roots {}
set falling {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $clock_roots $clock_name]} {
    dict set clock_roots $clock_name [scan_clock_root $clock_net]
  }
  lassign [dict get $clock_roots $clock_name] root inversions
  if {$inversions % 2} {
    lappend falling [$inst getName]
  }
  lassign [scan_centre $inst] x y
  set curve [scan_hilbert [expr {int(($x - [$core xMin]) * $scale)}] [expr {int(($y - [$core yMin]) * $scale)}]]
  lappend flops [list $inst $root $x $y $curve]
}

# Every flop shifts on the rising edge of the test clock, so a falling-edge register would take
# its neighbour's bit half a cycle early. None is expected: stop rather than stitch one in.
if {[llength $falling] > 0} {
  utl::error FLW 22 "[llength $falling] registers clock on the falling edge, first [lindex $falling 0]."
}

# Assign each flop to its nearest port side, up to a third of all flops a side. Flops with
# the largest penalty for a second choice go first, so the centre and north are shared out.
set flop_count [llength $flops]
set capacity [dict create]
set side_index 0
foreach {side side_name} $sides {
  dict set capacity $side [expr {$flop_count / 3 + ($side_index < $flop_count % 3)}]
  incr side_index
}
set ranked {}
foreach flop $flops {
  lassign $flop inst root x y
  set costs {}
  foreach {side side_name} $sides {
    lappend costs [list $side [scan_edge_distance $core $side $x $y]]
  }
  set costs [lsort -integer -index 1 $costs]
  set regret [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]
  lappend ranked [list $regret $costs $flop]
}
set side_flops [dict create 1 {} 2 {} 3 {}]
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  lassign $entry regret costs flop
  foreach choice $costs {
    set side [lindex $choice 0]
    if {[dict get $capacity $side] > 0} {
      dict lappend side_flops $side $flop
      dict incr capacity $side -1
      break
    }
  }
}

# nets and cells shared by every chain
lassign [scan_pad_net $block test_mode p2c] test_mode_pad test_mode_net
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set mux_master [$db findMaster sg13g2_mux2_1]
set lockup_count 0
set total_wire 0
set lengths {}

foreach {side side_name} $sides {
  set members [dict get $side_flops $side]

  # Group the side's flops by clock tree, the group nearest the side edge first. The chain
  # then changes tree once per group boundary, and each change gets one lockup latch.
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [lindex $flop 1] $flop
  }
  set group_order {}
  dict for {root group} $groups {
    set sum 0.0
    foreach flop $group {
      lassign $flop inst root x y
      set sum [expr {$sum + [scan_edge_distance $core $side $x $y]}]
    }
    lappend group_order [list [expr {$sum / [llength $group]}] $root]
  }
  set group_order [lsort -real -index 0 $group_order]
  set group_sizes {}
  foreach entry $group_order {
    lappend group_sizes "[llength [dict get $groups [lindex $entry 1]]] on [lindex $entry 1]"
  }
  utl::info FLW 28 "Scan side $side_name: [llength $members] flops, [join $group_sizes {, }]."

  # find the scan pads of the side along its edge
  set axis [expr {$side == 2 ? 0 : 1}]
  set pads {}
  for {set bit 0} {$bit < $chains_per_side} {incr bit} {
    lassign [scan_pad_net $block "p${side}_rx_data\[$bit\]" p2c] rx_pad rx_net
    lassign [scan_pad_net $block "p${side}_tx_data\[$bit\]" c2p] tx_pad tx_net
    lappend pads [list $bit [lindex [scan_centre $rx_pad] $axis] $rx_pad $rx_net $tx_pad $tx_net]
  }
  set pads [lsort -integer -index 1 $pads]

  # cut each group along the curve into one piece a chain, matched to the pads by position
  set pieces [dict create]
  foreach entry $group_order {
    set root [lindex $entry 1]
    set group [lsort -integer -index 4 [dict get $groups $root]]
    set size [llength $group]
    set cuts {}
    set start 0
    for {set piece 0} {$piece < $chains_per_side} {incr piece} {
      set end [expr {($piece + 1) * $size / $chains_per_side}]
      set part [lrange $group $start [expr {$end - 1}]]
      set start $end
      set sum 0.0
      foreach flop $part {
        set sum [expr {$sum + [lindex $flop [expr {2 + $axis}]]}]
      }
      lappend cuts [list [expr {[llength $part] ? $sum / [llength $part] : 0}] $part]
    }
    set cuts [lsort -real -index 0 $cuts]
    for {set piece 0} {$piece < $chains_per_side} {incr piece} {
      dict lappend pieces [lindex $pads $piece 0] [lindex $cuts $piece 1]
    }
  }

  foreach pad $pads {
    lassign $pad bit position rx_pad rx_net tx_pad tx_net
    set rx_point [scan_centre $rx_pad]
    set tx_point [scan_centre $tx_pad]

    # Run each piece in the direction that joins it best to the one before, and the last one
    # also toward the scan output.
    set order {}
    set last_point $rx_point
    set parts [dict get $pieces $bit]
    set part_count [llength $parts]
    for {set index 0} {$index < $part_count} {incr index} {
      set part [lindex $parts $index]
      if {[llength $part] == 0} {
        lappend order {}
        continue
      }
      set reverse [lreverse $part]
      set forward_cost [scan_distance $last_point [lrange [lindex $part 0] 2 3]]
      set reverse_cost [scan_distance $last_point [lrange [lindex $reverse 0] 2 3]]
      if {$index == $part_count - 1} {
        set forward_cost [expr {$forward_cost + [scan_distance [lrange [lindex $part end] 2 3] $tx_point]}]
        set reverse_cost [expr {$reverse_cost + [scan_distance [lrange [lindex $reverse end] 2 3] $tx_point]}]
      }
      if {$reverse_cost < $forward_cost} {
        set part $reverse
      }

      # A synchronizer's first stage must feed only its second stage in function, so it never
      # ends a piece, where a lockup latch or the scan output would read it.
      set last [llength $part]
      while {$last > 0 && [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [[lindex $part [expr {$last - 1}] 0] getName]]} {
        incr last -1
      }
      if {$last == 0} {
        utl::error FLW 23 "Chain $side_name $bit has a piece of synchronizer first stages only."
      }
      if {$last < [llength $part]} {
        set moved [lindex $part [expr {$last - 1}]]
        set part [concat [lreplace $part [expr {$last - 1}] [expr {$last - 1}]] [list $moved]]
      }
      lappend order $part
      set last_point [lrange [lindex $part end] 2 3]
    }

    # stitch from the scan input through every piece
    set previous_net $rx_net
    set previous_point $rx_point
    set previous_clock NULL
    set length 0
    set wire 0
    set piece_index 0
    foreach part $order {
      if {[llength $part] == 0} {
        continue
      }

      # Put a lockup latch between two trees, open while the launching clock is low, so the
      # bit waits half a cycle and the later tree cannot take the next one.
      if {$previous_clock != "NULL"} {
        set name "scan_lockup_p${side}_${bit}_${piece_index}"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm Q] connect $latch_net
        foreach cell [list $latch $tie] {
          $cell setLocation [lindex $previous_point 0] [lindex $previous_point 1]
          $cell setPlacementStatus PLACED
        }
        set previous_net $latch_net
        incr lockup_count
      }

      # link the flops of the piece in order
      foreach flop $part {
        lassign $flop inst root x y
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set output [$inst findITerm Q]
        if {[$output getNet] == "NULL"} {
          $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous_net [$output getNet]
        set wire [expr {$wire + [scan_distance $previous_point [list $x $y]]}]
        set previous_point [list $x $y]
        set previous_clock [[$inst findITerm CLK] getNet]
        incr length
      }
      incr piece_index
    }

    # The output pad gets a multiplexer to the last flop under test_mode, ahead of the function
    # logic that drove it, so nothing of the function path changes when test_mode is low.
    set name "scan_out_p${side}_${bit}"
    set mux [odb::dbInst_create $block $mux_master $name]
    set mux_net [odb::dbNet_create $block "${name}_pad"]
    set pad_input [$tx_pad findITerm c2p]
    set function_driver [scan_net_driver $tx_net]
    $pad_input disconnect
    $pad_input connect $mux_net
    [$mux findITerm A0] connect $tx_net
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $test_mode_net
    [$mux findITerm X] connect $mux_net
    set mux_point $tx_point
    if {$function_driver != "NULL"} {
      set mux_point [scan_centre [$function_driver getInst]]
    }
    $mux setLocation [lindex $mux_point 0] [lindex $mux_point 1]
    $mux setPlacementStatus PLACED
    set wire [expr {$wire + [scan_distance $previous_point $mux_point]}]

    set microns [expr {double($wire) / [$block getDbUnitsPerMicron]}]
    set total_wire [expr {$total_wire + $microns}]
    lappend lengths $length
    utl::info FLW 24 [format "Scan chain p%d_rx_data\[%d\] to p%d_tx_data\[%d\]: %d flops, %d pieces, %.0f um." \
      $side $bit $side $bit $length $piece_index $microns]
  }
}

# report the chains and hold them to the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
utl::info FLW 25 [format "Scan: %d chains of %d to %d flops, %d of %d flops, %d lockup latches, %.1f mm of chain wire (estimate)." \
  [llength $lengths] $shortest $longest $stitched $flop_count $lockup_count [expr {$total_wire / 1000.0}]]
if {$stitched != $flop_count} {
  utl::error FLW 26 "Stitched $stitched of $flop_count scan flops."
}
if {$longest > 1.1 * $shortest} {
  utl::error FLW 27 "Scan chains of $shortest to $longest flops differ by more than 10%."
}
