# Post-route timing ECO

set_thread_count $::env(NUM_CORES)
set output_dir [file dirname $::env(ECO_OUTPUT)]

# read the corners with cells, pads and SRAMs
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# read the routed layout
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# timing figures and extraction
source [file join [file dirname [info script]] eco_timing.tcl]

# Time every mode at both corners, so that the repairs of one mode cannot break another unseen.
define_timing_scenes

# set wire values, cells and routing layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] fastroute.tcl]

# Return the pins that miss a slew, load or fanout limit, the output pads left out. These drive
# the 10 pF board load, past their Liberty limit but inside their tables, which sign-off accepts.
proc limit_misses {} {
  set report [file join $::output_dir eco_limits.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set misses {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match *u_pad_*/pad $pin]} {
      lappend misses $pin
    }
  }
  close $file
  return [lsort -unique $misses]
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

# time the input on extracted wires
read_extraction
set extracted_before [timing_figures]

# Estimate from the global routes for the repairs. Once the router has extracted, its estimates
# follow the extraction rules, so every estimate of this session is taken on the same model.
estimate_parasitics -global_routing
set estimated_before [timing_figures]
set misses_before [limit_misses]

# Return the count of filler cells.
proc filler_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# take out the fillers and note the layout
set fillers_removed [filler_count]
remove_fillers
lassign [layout_state] cells_before nets_before

global_route -start_incremental

# With ECO_FREE_CELLS set, repair may size and place only the cells that match it and the cells that
# it adds: every other cell is held as it stands (a functional ECO on a frozen placement).
set held {}
set held_nets {}
if {[info exists ::env(ECO_FREE_CELLS)] && $::env(ECO_FREE_CELLS) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(ECO_FREE_CELLS) [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # A net stays free where it reaches a free cell's input through released gates, up to the
  # registers; every other net is held. Repair had buffered about 125 released nets outside those
  # fan-in cones, which the change does not reach.
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set free_nets {}
  set stack {}
  foreach inst [$block getInsts] {
    if {[string match $::env(ECO_FREE_CELLS) [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend stack [$iterm getNet]
        }
      }
    }
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} {
      continue
    }
    dict set free_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $registers [$driver getName]] \
        || [string match $::env(ECO_FREE_CELLS) [$driver getName]]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "ECO: [expr {[llength $held] / 2}] cells and [llength $held_nets] nets held; cells matching\
    $::env(ECO_FREE_CELLS), the [dict size $free_nets] nets of their fan-in cones and new cells change"
}

# repair slew, load and fanout
if {[llength $misses_before] > 0} {
  repair_design
} else {
  puts "ECO: no pin misses a slew, load or fanout limit, nothing for repair_design"
}

# Repair setup only where it fails: on a routed layout with slack everywhere the repair would still
# resize cells on paths that meet, and each of them costs a reroute.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set worst_setup [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose {*}$::env(ECO_SETUP_ARGS)
} else {
  puts [format "ECO: worst setup slack %.3f ns meets the margin of %.3f ns, nothing to repair" $worst_setup $setup_margin]
}

# repair hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose {*}$::env(ECO_HOLD_ARGS)

# sort the cells into kept, resized, added and removed
set added {}
set resized {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend kept $inst
  }
}
set removed [expr {[dict size $cells_before] - [llength $kept] - [llength $resized]}]

# legalize the new and resized cells alone
set locked {}
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {inst status} $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement

# find the cells that moved and the nets whose pins changed or moved
lassign [layout_state] cells_after nets_after
set moved 0
set changed_cells {}
foreach inst [concat $added $resized $kept] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    dict set changed_cells $name 1
  } elseif {$master ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed_nets $name 1
    continue
  }
  foreach pin $pins {
    set cell [string range $pin 0 [string last / $pin]-1]
    if {[dict exists $changed_cells $cell]} {
      dict set changed_nets $name 1
      break
    }
  }
}

# take the wires off the changed nets
set wires_destroyed 0
dict for {name flag} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_destroyed
  }
}

global_route -end_incremental

# time the repaired layout on global-route estimates
estimate_parasitics -global_routing
set estimated_after [timing_figures]
set misses_after [limit_misses]

# count the nets that detailed routing must wire
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}

# route with the flow's settings of detailed routing
set route_args [list -output_drc [file join $output_dir eco_route_drc.rpt] -verbose 1 -drc_report_iter_step 5]
foreach {variable option} {DETAILED_ROUTE_END_ITERATION -droute_end_iter OR_SEED -or_seed \
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# repair antennas as the flow's detailed routing does
set antenna_rounds 0
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
incr antenna_rounds
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_violations [check_antennas -report_file [file join $output_dir eco_antennas.rpt]]

# Return the router markers that the whole chip's check finds, and write them to a file.
proc router_markers {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# While markers remain, at most three more times, take the wires off the nets at each marker and
# route them afresh. A plain further call left a spacing knot at an SRAM's pins as it was.
set route_calls 1
set marker_report [file join $output_dir eco_markers.rpt]
while {[router_markers $marker_report] > 0 && $route_calls < 4} {
  set file [open $marker_report]
  set marker_nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  global_route -start_incremental
  foreach name $marker_nets {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  incr route_calls
}

# count the cells that antenna repair added
set antenna_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_after [$inst getName]]} {
    incr antenna_cells
  }
}

# fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers_placed [filler_count]

# check the finished wiring
set markers [router_markers [file join $output_dir eco_markers.rpt]]
set routed [design_is_routed]
set clean [expr {$markers == 0 && $antenna_violations == 0 && $routed}]

# Time the finished layout on extracted wires. The extraction refuses a layout with shorts.
set extracted_after {}
if {$clean} {
  read_extraction
  set extracted_after [timing_figures]
}

# Return the report's lines of one set of timing figures.
proc timing_lines {label figures} {
  set lines {}
  dict for {scene values} $figures {
    lappend lines [format "%-30s %-11s %9.3f %9.3f %9.3f %9.3f" $label $scene {*}$values]
  }
  return $lines
}

# write the report
set cell_kinds {}
foreach inst $added {
  dict incr cell_kinds [[$inst getMaster] getName]
}
set lines [list "ECO of $::env(ECO_INPUT)" ""]
lappend lines [format "%-30s %d" "cells added" [llength $added]]
dict for {master count} $cell_kinds {
  lappend lines [format "  %-28s %d" $master $count]
}
lappend lines [format "%-30s %d" "antenna cells added" $antenna_cells]
lappend lines [format "%-30s %d" "cells resized" [llength $resized]]
lappend lines [format "%-30s %d" "cells removed" $removed]
lappend lines [format "%-30s %d" "cells moved" $moved]
lappend lines [format "%-30s %d" "nets with pins changed" [dict size $changed_nets]]
lappend lines [format "%-30s %d" "wires taken off" $wires_destroyed]
lappend lines [format "%-30s %d" "nets rerouted" $unwired]
lappend lines [format "%-30s %d before, %d after" "fillers" $fillers_removed $fillers_placed]
lappend lines [format "%-30s %d before, %d after" "pins over a limit (no pads)" [llength $misses_before] [llength $misses_after]]
lappend lines ""
lappend lines [format "%-30s %-11s %9s %9s %9s %9s" "timing, ns" "scene" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
lappend lines {*}[timing_lines "before, global-route estimate" $estimated_before]
lappend lines {*}[timing_lines "after, global-route estimate" $estimated_after]
lappend lines {*}[timing_lines "before, extracted" $extracted_before]
if {$clean} {
  lappend lines {*}[timing_lines "after, extracted" $extracted_after]
} else {
  lappend lines "after, extracted               not timed, the layout has faults"
}
set final_figures $estimated_after
if {$clean} {
  set final_figures $extracted_after
}
set setup_met [expr {[tcl::mathfunc::min {*}[lmap values [dict values $final_figures] {lindex $values 0}]] >= 0}]
set hold_met [expr {[tcl::mathfunc::min {*}[lmap values [dict values $final_figures] {lindex $values 2}]] >= 0}]
lappend lines ""
lappend lines [format "%-30s %s" "setup met in every scene" [expr {$setup_met ? "yes" : "no"}]]
lappend lines [format "%-30s %s" "hold met in every scene" [expr {$hold_met ? "yes" : "no"}]]
lappend lines [format "%-30s %d" "detailed route calls" $route_calls]
lappend lines [format "%-30s %d" "router markers" $markers]
lappend lines [format "%-30s %d" "antenna violations" $antenna_violations]
lappend lines [format "%-30s %s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
set report [open $::env(ECO_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# keep the layout only if it is clean
if {!$clean} {
  write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
  utl::error FLW 50 "ECO left $markers router markers, $antenna_violations antenna violations and [expr {$routed ? "no" : "some"}] open nets."
}
write_db $::env(ECO_OUTPUT)
