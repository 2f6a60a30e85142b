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

# put the test clock back on the lane clock multiplexer
set lane_clock_mux [$block findInst {u_core.u_clock_reset.u_lane_clock_mux.u_cell}]
$lane_clock_mux setDoNotTouch 0
[$lane_clock_mux findITerm A1] connect [$block findNet $::lane_clock_mux_test_net]
$lane_clock_mux setDoNotTouch 1

# Hang each SRAM clock pin on the register tree about 0.5 ns before the registers beside it,
# which gives the SRAM inputs hold margin and its read data time. The pin goes onto the branch
# that clocks the nearest of those registers, as many levels up as the lead takes.
set sram_lead 0.5
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] valid pin_x pin_y

  # registers on the SRAM's address, data and read pins
  set arrivals {}
  set nearest NULL
  set nearest_distance 1e12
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
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $register_clock
        set nearest_distance $distance
      }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 42 "No register beside SRAM $name."
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_arrival - $sram_lead}]

  # climb the nearest register's branch, keeping the count of inverters even
  set net [$nearest getNet]
  set inverted 0
  set chosen NULL
  while {$net != "NULL"} {
    set driver [driver_pin $net]
    if {$driver == "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {!$inverted && [arrival $driver] <= $target} {
      set chosen $net
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      break
    }
    if {$kind == "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen == "NULL"} {
    utl::error FLW 43 "No net on the branch of [[$nearest getInst] getName] switches before [format %.3f $target] ns."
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

# Route the core_clk trunk from the pad to the first level of branches on double-width wire: the
# pad's net, each net of the chain of single buffers or inverters that follows it, and the net
# where the chain first branches. The test clock pin of the lane clock multiplexer hangs on the
# pad's net and does not count as a branch.
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set trunk [list $root]
set net $root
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
  lappend trunk $net
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 46 "Trunk of [llength $trunk] nets on double-width wire, branching at [$net getName] into [llength $loads] pins."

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
