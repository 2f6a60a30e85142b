# Functional ECO on the released layout

set_thread_count $::env(NUM_CORES)
set output_dir [file dirname $::env(ECO1_OUTPUT)]
set prefix $::env(ECO1_PREFIX)

# read the slow corner's cells, pads and SRAMs, the released final layout and the cone
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO1_CONE)
puts "eco1: [llength $eco1_cells] cells in the cone, [llength $eco1_leaves] leaf nets, [llength $eco1_registers] registers"

# set wire values, cells and routing layers
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco1_route.tcl]

# Return the released cell of a netlist name. The layout keeps the synthesized names with their
# brackets escaped.
proc released_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 60 "ECO: $name is not in the released layout."
  }
  return $inst
}

# Return the pin of a cell, or stop.
proc cell_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 61 "ECO: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  return $iterm
}

# Return the master, place and orientation of every cell, and the pins of every signal net.
proc layout_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Fillers give way to the new cells and are placed again at the end.
set fillers_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_before
  }
}
remove_fillers
lassign [layout_state] cells_before nets_before

# Load the released global routes before the incremental route starts. Without them the router
# takes the grid as empty, and its first pass laid the new wires over the released ones.
# A start layout that was read from DEF has no global routes, and the global router skips routed
# nets, so it takes the guides of the layout before its held routing.
if {$::env(ECO1_GUIDES) ne ""} {
  read_guides $::env(ECO1_GUIDES)
}
estimate_parasitics -global_routing
global_route -start_incremental

# find the leaf nets in the released layout
set net_map {}
foreach leaf $eco1_leaves {
  lassign $leaf net_name driver_name pin
  set iterm [cell_pin [released_cell $driver_name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${prefix}_leaf_[dict size $net_map]]
    $iterm connect $net
  }
  dict set net_map $net_name $net
}

# take the data pins of the changed registers off their released cones
set new_names {}
foreach register $eco1_new_registers {
  dict set new_names [lindex $register 0] 1
}
set old_data_nets {}
set registers {}
foreach register $eco1_registers {
  lassign $register name data_net
  if {[dict exists $new_names $name]} {
    continue
  }
  set inst [released_cell $name]
  set iterm [cell_pin $inst D]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_data_nets [$net getName]
  }
  $iterm disconnect
  lappend registers [list $inst $data_net]
}

# copy the cone's cells and nets
set new_cells {}
set net_count 0
foreach cell $eco1_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 62 "ECO: no master $master_name."
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  foreach {pin net_name} $pins {
    if {![dict exists $net_map $net_name]} {
      dict set net_map $net_name [odb::dbNet_create $block ${prefix}_net_$net_count]
      incr net_count
    }
    [cell_pin $inst $pin] connect [dict get $net_map $net_name]
  }
  lappend new_cells $inst
}

# Add each new register as its sibling's master, on the sibling's clock leaf, reset and scan enable,
# and put it into the sibling's scan chain just ahead of it.
set added_registers {}
foreach register $eco1_new_registers {
  lassign $register name master_name pins sibling_name
  set sibling [released_cell $sibling_name]
  if {[string first "\\\[" [$sibling getName]] >= 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [odb::dbInst_create $block [$sibling getMaster] $name]
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    if {$pin eq "Q"} {
      if {![dict exists $net_map $net_name]} {
        dict set net_map $net_name [odb::dbNet_create $block ${prefix}_net_$net_count]
        incr net_count
      }
      [cell_pin $inst Q] connect [dict get $net_map $net_name]
    } elseif {$pin eq "D"} {
      lappend registers [list $inst $net_name]
    } elseif {$pin ni {CLK RESET_B}} {
      utl::error FLW 66 "ECO: new register $name uses pin $pin."
    }
  }
  foreach pin {CLK RESET_B SCE} {
    [cell_pin $inst $pin] connect [[cell_pin $sibling $pin] getNet]
  }
  set chain_net [[cell_pin $sibling SCD] getNet]
  [cell_pin $sibling SCD] disconnect
  [cell_pin $inst SCD] connect $chain_net
  [cell_pin $sibling SCD] connect [[cell_pin $inst Q] getNet]
  lappend added_registers [list $inst $sibling]
}

# A new register stays on its sibling's clock leaf while that leaf keeps within the cells' fanout
# limit. Where it would not, the new registers of that leaf go onto a copy of its buffer, driven from
# the same net and placed beside it, so that they see the leaf's delay and no leaf grows past the
# limit. Release 1.2's first layout put three registers on each full leaf (11 sinks, run 029).
set clock_fanout_limit 8
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set leaf_groups {}
foreach added $added_registers {
  dict lappend leaf_groups [[cell_pin [lindex $added 0] CLK] getNet] [lindex $added 0]
}
set clock_buffers {}
dict for {leaf group} $leaf_groups {
  if {[input_count $leaf] <= $clock_fanout_limit} {
    continue
  }
  set leaf_buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "NULL" || [llength [$leaf_buffer getITerms]] == 0} {
    utl::error FLW 67 "ECO: clock leaf [$leaf getName] has no driving cell to copy."
  }
  set buffer_input NULL
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  set parent [$buffer_input getNet]
  if {[input_count $parent] + 1 > $clock_fanout_limit} {
    utl::error FLW 68 "ECO: [$parent getName] has no room for a copy of [$leaf_buffer getName]."
  }
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] ${prefix}_[$leaf_buffer getName]]
  $copy setLocation {*}[$leaf_buffer getLocation]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${prefix}_[$leaf getName]]
  $copy_net setSigType CLOCK
  [cell_pin $copy [[$buffer_input getMTerm] getName]] connect $parent
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach inst $group {
    [cell_pin $inst CLK] disconnect
    [cell_pin $inst CLK] connect $copy_net
  }
  if {[input_count $copy_net] > $clock_fanout_limit} {
    utl::error FLW 69 "ECO: [$copy_net getName] drives [input_count $copy_net] registers."
  }
  lappend clock_buffers $copy
}
puts "eco1: [llength $clock_buffers] clock leaf buffers copied for the new registers"

# connect the registers to the new cones
foreach register $registers {
  lassign $register inst data_net
  if {![dict exists $net_map $data_net]} {
    utl::error FLW 63 "ECO: the data net $data_net of [$inst getName] is not in the cone."
  }
  [cell_pin $inst D] connect [dict get $net_map $data_net]
}
puts "eco1: [llength $new_cells] cells, [llength $added_registers] registers and $net_count nets added, [llength $registers] registers connected"

# A macro output that no released cell read and that the cone now reads gets a buffer at its pin, so
# that the macro drives a short wire and the buffer the run to the cone: the port 2 receive-buffer
# SRAM drove 80 fF (at most 64) over 180 um in release 1.2's first layout (run 029).
set macro_buffer_master [$db findMaster sg13g2_buf_2]
set macro_buffers {}
foreach leaf $eco1_leaves {
  lassign $leaf net_name driver_name pin
  set driver [released_cell $driver_name]
  if {[[$driver getMaster] getType] ne "BLOCK"} {
    continue
  }
  set net [dict get $net_map $net_name]
  if {![dict exists $nets_before [$net getName]] \
    || [dict get $nets_before [$net getName]] ne [list "[$driver getName]/$pin"]} {
    continue
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master ${prefix}_macro_buffer_[llength $macro_buffers]]
  set buffer_net [odb::dbNet_create $block ${prefix}_macro_net_[llength $macro_buffers]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [cell_pin $buffer A] connect $net
  [cell_pin $buffer X] connect $buffer_net
  # just outside the macro's edge at the pin
  set pin_box [[cell_pin $driver $pin] getBBox]
  set macro_box [$driver getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set height [$macro_buffer_master getHeight]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set y [expr {[$macro_box yMin] - 2 * $height}]
  } else {
    set y [expr {[$macro_box yMax] + $height}]
  }
  $buffer setLocation [expr {$pin_x - [$macro_buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
}
puts "eco1: [llength $macro_buffers] buffers at macro outputs that the cone newly reads"

# Return 1 for a cell that the sweep may take out: logic, buffers and antenna diodes, never
# registers, latches, clock gates, macros, pads or cells held for the clock tree.
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" && [$master getType] ne "CORE_ANTENNACELL"} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach pattern {sg13g2_df* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp* sg13g2_slgcp* sg13g2_IOPad*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Return 1 for a net that nothing reads: no input pin but antenna diodes, and no port.
proc unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 0
    }
  }
  return 1
}

# Sweep back from the old data nets: a cell whose outputs nobody reads goes, with its nets and
# their diodes, and its input nets are looked at next.
set swept_cells {}
set swept_nets 0
set queue $old_data_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![unread $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set removable 1
  foreach driver $drivers {
    if {![sweepable $driver]} {
      set removable 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && ![unread [$iterm getNet]]} {
        set removable 0
      }
    }
  }
  if {!$removable} {
    continue
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
        lappend queue [$input_net getName]
      }
    }
    lappend swept_cells "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend swept_cells "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  incr swept_nets
}
puts "eco1: [llength $swept_cells] cells and $swept_nets nets swept"
set swept_file [open [file join $output_dir eco1_swept.txt] w]
puts $swept_file [join [lsort $swept_cells] \n]
close $swept_file

# list the added registers for the frozen table
set added_file [open [file join $output_dir eco1_added.txt] w]
foreach added $added_registers {
  puts $added_file [[lindex $added 0] getName]
}
close $added_file
set clock_file [open [file join $output_dir eco1_clock_buffers.txt] w]
foreach inst $clock_buffers {
  puts $clock_file [$inst getName]
}
close $clock_file

# Place each new cell at the mean of the changed registers that it feeds, so that each cone gathers
# beside its registers and only the leaf nets run far. Placed at the mean of their neighbours, cones
# stretched towards far leaves, and the long wires fell in the middle of the counters' carry chains.
set register_set {}
foreach register $registers {
  dict set register_set [[lindex $register 0] getName] 1
}
set new_set {}
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}

# Return the changed registers that a new cell feeds, through new cells only.
set fed {}
proc fed_registers {inst} {
  set name [$inst getName]
  if {[dict exists $::fed $name]} {
    return [dict get $::fed $name]
  }
  dict set ::fed $name {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set sink_inst [$sink getInst]
      set sink_name [$sink_inst getName]
      if {$sink_inst eq $inst || ![$sink isInputSignal]} {
        continue
      }
      if {[dict exists $::register_set $sink_name]} {
        lappend found $sink_name
      } elseif {[dict exists $::new_set $sink_name]} {
        lappend found {*}[fed_registers $sink_inst]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::fed $name $found
  return $found
}

set positions {}
foreach inst $new_cells {
  set x_sum 0.0
  set y_sum 0.0
  set targets [fed_registers $inst]
  foreach name $targets {
    set box [[$block findInst $name] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $targets] == 0} {
    dict set positions [$inst getName] {}
  } else {
    dict set positions [$inst getName] [list [expr {round($x_sum / [llength $targets])}] [expr {round($y_sum / [llength $targets])}]]
  }
}
foreach inst $new_cells {
  set position [dict get $positions [$inst getName]]
  if {[llength $position] != 2} {
    utl::error FLW 64 "ECO: [$inst getName] feeds no changed register."
  }
  $inst setLocation {*}$position
  $inst setPlacementStatus PLACED
}

# legalize the new registers from their siblings' places
foreach added $added_registers {
  lassign $added inst sibling
  dict set positions [$inst getName] [$sibling getLocation]
}
foreach inst [concat $clock_buffers $macro_buffers] {
  dict set positions [$inst getName] [$inst getLocation]
}

# connect the supplies of the new cells
global_connect

# legalize the new cells alone, every released cell locked
set released_status {}
foreach inst [$block getInsts] {
  if {[dict exists $positions [$inst getName]]} {
    continue
  }
  dict set released_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $released_status {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
check_placement

# measure how far legalization took the new cells
set displacement_sum 0.0
set displacement_max 0.0
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
  set displacement_sum [expr {$displacement_sum + $distance}]
  set displacement_max [expr {max($displacement_max, $distance)}]
}
puts [format "eco1: new cells moved %.1f um on average and %.1f um at most by legalization" \
  [expr {$displacement_sum / [llength $new_cells]}] $displacement_max]

# find the nets whose pins changed or moved, and take their wires off
lassign [layout_state] cells_after nets_after
set moved 0
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state} {
    incr moved
  }
}
set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
set wires_destroyed 0
dict for {name flag} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_destroyed
  }
}
global_route -end_incremental

# route with the flow's settings of detailed routing, and repair antennas
eco1_detailed_route [file join $output_dir eco1_route_drc.rpt]
lassign [eco1_antenna_rounds [file join $output_dir eco1_antennas.rpt]] antenna_rounds antenna_violations

# fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers_after
  }
}

# check the finished wiring
set markers [eco1_wiring_markers [file join $output_dir eco1_markers.rpt]]
set routed [design_is_routed]

# write the report
set lines [list "Functional ECO of $::env(ECO1_INPUT)" ""]
lappend lines [format "%-34s %d" "cone cells added" [llength $new_cells]]
lappend lines [format "%-34s %d" "nets added" $net_count]
lappend lines [format "%-34s %d" "registers reconnected" [expr {[llength $registers] - [llength $added_registers]}]]
lappend lines [format "%-34s %d" "registers added" [llength $added_registers]]
lappend lines [format "%-34s %d" "clock leaf buffers copied" [llength $clock_buffers]]
lappend lines [format "%-34s %d" "buffers at macro outputs" [llength $macro_buffers]]
lappend lines [format "%-34s %d" "cells swept" [llength $swept_cells]]
lappend lines [format "%-34s %d" "nets swept" $swept_nets]
lappend lines [format "%-34s %d" "released cells moved" $moved]
lappend lines [format "%-34s %d" "nets with pins changed" [dict size $changed_nets]]
lappend lines [format "%-34s %d" "wires taken off" $wires_destroyed]
lappend lines [format "%-34s %d" "antenna repair rounds" $antenna_rounds]
lappend lines [format "%-34s %d before, %d after" "fillers" $fillers_before $fillers_after]
lappend lines [format "%-34s %.1f um mean, %.1f um most" "legalization of the new cells" \
  [expr {$displacement_sum / [llength $new_cells]}] $displacement_max]
lappend lines [format "%-34s %d" "router markers" $markers]
lappend lines [format "%-34s %d" "antenna violations" $antenna_violations]
lappend lines [format "%-34s %s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
set report [open $::env(ECO1_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# keep the layout only if it is clean
if {$markers > 0 || $antenna_violations > 0 || !$routed || $moved > 0} {
  write_db [file rootname $::env(ECO1_OUTPUT)]-failed.odb
  utl::error FLW 65 "ECO left $markers router markers, $antenna_violations antenna violations, $moved moved released cells and [expr {$routed ? "no" : "some"}] open nets."
}
write_db $::env(ECO1_OUTPUT)
