# Held routing of the functional ECO: route the changed nets around the released wiring

set_thread_count $::env(NUM_CORES)
set output_dir [file dirname $::env(ECO1_HOLD_OUTPUT)]

# read the technology, cells, pads and SRAMs, then the scratch layout
foreach lef $::env(ECO1_HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_HOLD_INPUT)
set block [ord::get_db_block]

# routing layers and resources as in the released flow
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco1_route.tcl]

# Return the net of a DEF name, whose brackets the database may keep escaped or not.
proc layout_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 70 "held routing: net $name is not in the scratch layout."
  }
  return $net
}

# turn the wiring of every held net into special wiring with the same shapes
set file [open $::env(ECO1_HOLD_NETS)]
set held [split [string trim [read $file]] \n]
close $file
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_shapes 0
set held_unwired 0
foreach name $held {
  set net [layout_net $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # a net with no wiring (both pins on one cell's abutment, say) is held as it is
    incr held_unwired
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
puts "held routing: [llength $held] nets held, $held_shapes shapes made special, $held_unwired without wiring"

# Keep new wires at the non-default spacing of the held clock nets. Special wiring is spaced by
# the layer's own rule only, so each segment drawn with a rule gets a wider special shape of its
# own net, grown on every side by the rule's spacing less the layer's, past its ends too, since
# the rule holds at corners. The wider shapes stand only while the router runs: the antenna and
# marker checks see the held nets' real shapes.
set tech [[ord::get_db] getTech]
set file [open $::env(ECO1_HOLD_SPACING)]
set spacing_lines [split [string trim [read $file]] \n]
close $file
set keep_outs {}

# Add the wider shapes, one special wire each.
proc add_keep_outs {} {
  set ::keep_outs {}
  foreach line $::spacing_lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name layer_name x1 y1 x2 y2 width spacing
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 71 "held routing: layer $layer_name of net $name is not in the technology."
    }
    set grow [expr {$spacing - [$layer getSpacing]}]
    if {$grow <= 0} {
      continue
    }
    set half [expr {$width / 2 + $grow}]
    set swire [odb::dbSWire_create [layout_net $name] ROUTED]
    odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}] NONE
    lappend ::keep_outs $swire
  }
}

# Remove the wider shapes again.
proc remove_keep_outs {} {
  foreach swire $::keep_outs {
    odb::dbSWire_destroy $swire
  }
  set ::keep_outs {}
}

add_keep_outs
set kept_apart [llength $keep_outs]
puts "held routing: $kept_apart segments of held nets with a non-default rule kept at its spacing"

# count what is left to route
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr to_route
  }
}
puts "held routing: $to_route nets to route"

# global and detailed routing of the changed nets with the flow's settings
global_route -congestion_iterations 30 -congestion_report_file [file join $output_dir hold_congestion.rpt]
eco1_detailed_route [file join $output_dir hold_route_drc.rpt]
remove_keep_outs

# repair antennas as the flow's detailed routing does, with the wider shapes back while it routes
lassign [eco1_antenna_rounds [file join $output_dir hold_antennas.rpt] add_keep_outs remove_keep_outs] \
  antenna_rounds antenna_violations

# check the finished wiring, held shapes included
set markers [eco1_wiring_markers [file join $output_dir hold_markers.rpt]]
set routed [design_is_routed]

set lines [list "Held routing of $::env(ECO1_HOLD_INPUT)" ""]
lappend lines [format "%-34s %d" "nets held" [llength $held]]
lappend lines [format "%-34s %d" "held shapes" $held_shapes]
lappend lines [format "%-34s %d" "rule segments kept apart" $kept_apart]
lappend lines [format "%-34s %d" "nets routed" $to_route]
lappend lines [format "%-34s %d" "antenna repair rounds" $antenna_rounds]
lappend lines [format "%-34s %d" "router markers" $markers]
lappend lines [format "%-34s %d" "antenna violations" $antenna_violations]
lappend lines [format "%-34s %s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
set report [open $::env(ECO1_HOLD_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Give the held nets back as nets without wiring: the splice takes their released wiring from
# the released layout. Markers, antennas and open nets are judged from the report by the splice.
foreach name $held {
  set net [layout_net $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO1_HOLD_OUTPUT)
