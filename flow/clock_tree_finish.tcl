# Clock tree completion

set block [ord::get_db_block]

# Return the timer's pin for a pin of the database.
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Return the latest rising arrival at a pin of the database.
proc arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

# Return the driver pin of a net.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

estimate_parasitics -placement

# Drive the core_clk tree from an entry buffer on the top row next to the pad, so that the trunk
# from the pad is a short wire that the layout draws at double width. The test clock of the lane
# clock multiplexer goes onto the entry buffer's output.
set clock_pad [$block findInst u_pad_core_clk]
set trunk_net [[$clock_pad findITerm p2c] getNet]
set core [$block getCoreArea]
if {[[$clock_pad getBBox] yMin] < [$core yMax]} {
  utl::error FLW 49 "The core_clk pad is not in the north row."
}
set trunk_loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_loads [timing_pin $iterm]
  }
}
set entry_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $trunk_loads -buffer_name core_clock_entry \
  -net_name core_clock_entry]
set entry_buffer [$block findInst [get_full_name $entry_buffer]]
if {$entry_buffer == "NULL" || [[$entry_buffer findITerm A] getNet] != $trunk_net} {
  utl::error FLW 50 "The core_clk entry buffer is not on the pad's net [$trunk_net getName]."
}
$entry_buffer rename core_clock_entry
set entry_net [[$entry_buffer findITerm X] getNet]

# Put the entry buffer on the top row with its input pin as near as the rows allow to the pad
# pin's x, since an SRAM may stand under the pad.
set trunk_x [expr {([[[$clock_pad findITerm p2c] getBBox] xMin] + [[[$clock_pad findITerm p2c] getBBox] xMax]) / 2}]
set input_box [[[$entry_buffer getMaster] findMTerm A] getBBox]
set input_offset [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
set buffer_width [[$entry_buffer getMaster] getWidth]
set top_row NULL
set entry_x 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] != [$core yMax]} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {round(double($trunk_x - $input_offset - [$row_box xMin]) / $site_width)}]
  set last [expr {([$row_box dx] - $buffer_width) / $site_width}]
  set sites [expr {max(0, min($sites, $last))}]
  set x [expr {[$row_box xMin] + $sites * $site_width}]
  if {$top_row == "NULL" || abs($x + $input_offset - $trunk_x) < abs($entry_x + $input_offset - $trunk_x)} {
    set top_row $row
    set entry_x $x
  }
}
if {$top_row == "NULL"} {
  utl::error FLW 51 "No row ends at the top of the core."
}
$entry_buffer setOrient [$top_row getOrient]
$entry_buffer setLocation $entry_x [[$top_row getBBox] yMin]
$entry_buffer setPlacementStatus FIRM
$entry_buffer setDoNotTouch 1
utl::info FLW 52 [format "core_clk entry buffer at (%.2f, %.2f) um, trunk at x %.3f um." \
  [ord::dbu_to_microns $entry_x] [ord::dbu_to_microns [[$top_row getBBox] yMin]] [ord::dbu_to_microns $trunk_x]]

# put the test clock back on the lane clock multiplexer
set lane_clock_mux [$block findInst {u_core.u_clock_reset.u_lane_clock_mux.u_cell}]
$lane_clock_mux setDoNotTouch 0
[$lane_clock_mux findITerm A1] connect $entry_net
$lane_clock_mux setDoNotTouch 1

# Hang each SRAM clock pin on the register tree about 0.5 ns before the registers beside it,
# which gives the SRAM inputs hold margin and its read data time. The pin goes onto the branch
# that clocks the nearest of those registers, as many levels up as the early arrival needs.
set sram_early 0.5
set clock_fanout_limit 8
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] valid pin_x pin_y

  # registers on the SRAM's address, data and read pins, nearest first
  set arrivals {}
  set candidates {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set register_clock [[$other getInst] findITerm CLK]
      if {$register_clock == "NULL"} {
        continue
      }
      lappend arrivals [arrival $register_clock]
      lassign [$register_clock getAvgXY] valid x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register_clock]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 42 "No register beside SRAM $name."
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_arrival - $sram_early}]

  # Climb the nearest register's branch, keeping the count of inverters even, to a net that still
  # has room for one more load. A branch behind a clock gate ends at the gate, so the next nearest
  # register is tried. Where every branch ends at a gate, the climb goes on above the gates, and only
  # the free nets there are taken.
  set chosen NULL
  foreach through_gates {0 1} {
    foreach candidate [lsort -real -index 0 $candidates] {
      set nearest [lindex $candidate 1]
      set net [$nearest getNet]
      set inverted 0
      set branch {}
      while {$net != "NULL"} {
        set driver [driver_pin $net]
        if {$driver == "NULL"} {
          break
        }
        set master [[[$driver getInst] getMaster] getName]
        lappend branch [list $net $inverted [arrival $driver]]
        if {$through_gates && [string match sg13g2_slgcp_* $master]} {
          set branch {}
          set net [[[$driver getInst] findITerm CLK] getNet]
          continue
        }
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
          break
        }
        if {$kind == "inv"} {
          set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {!$through_gates || [llength $branch] > 0} {
        foreach step $branch {
          lassign $step net inverted net_arrival
          if {!$inverted && $net_arrival <= $target && [llength [$net getITerms]] <= $clock_fanout_limit} {
            set chosen $net
            break
          }
        }
      }
      if {$chosen != "NULL"} {
        break
      }
    }
    if {$chosen != "NULL"} {
      break
    }
  }
  if {$chosen == "NULL"} {
    utl::error FLW 43 "No net on the branch of any register beside SRAM $name switches before [format %.3f $target] ns."
  }
  $clock_pin connect $chosen
  utl::info FLW 44 [format "SRAM %s on %s: registers at %.3f ns over %d pins, net driven at %.3f ns." \
    $name [$chosen getName] $register_arrival [llength $arrivals] [arrival [driver_pin $chosen]]]
}

# Give each clock gate that drives registers directly a buffer, so that every clock has a tree.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] findITerm CLK] != "NULL"} {
      incr registers
    }
  }
  if {$registers > 0} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name gated_clock_buffer \
      -net_name gated_clock
    incr gate_buffers
  }
}
utl::info FLW 45 "Put a buffer behind $gate_buffers clock gates that drove registers directly."

# Route the chain after the entry buffer on double-width wire as well: each net of the chain of
# single buffers or inverters that follows it, and the net where the chain first branches.
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set chain [list $entry_net]
set net $entry_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != $lane_clock_mux} {
      lappend loads $iterm
    }
  }
  set master [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
    break
  }
  foreach output [[[lindex $loads 0] getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
    }
  }
  lappend chain $net
}
foreach net $chain {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 46 "Clock chain of [llength $chain] nets on double-width wire, branching at [$net getName] into [llength $loads] pins."

# time with the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# draw the trunk from the pad to the entry buffer
source [file join [file dirname [info script]] clock_trunk_draw.tcl]
