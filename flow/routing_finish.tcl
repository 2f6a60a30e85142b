# Detailed routing completion

# land the core_clk trunk on the entry buffer and route round the new piece
source [file join [file dirname [info script]] clock_trunk_land.tcl]
detailed_route {*}$::all_args

# Where markers are left, rip up every net with a pin within 6 um of each marker and route again. A
# knot at a row of tightly pitched SRAM pins is kept by the wires around it, which the router does
# not move.
set block [ord::get_db_block]
set reach 6000
set units [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
  close $report
  if {[llength $markers] == 0} {
    break
  }
  set ripped {}
  foreach {match x1 y1 x2 y2} $markers {
    set x [expr {round(($x1 + $x2) / 2.0 * $units)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $units)}]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[$bbox xMin] > $x + $reach || [$bbox xMax] < $x - $reach || [$bbox yMin] > $y + $reach || [$bbox yMax] < $y - $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        if {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) < $reach && abs(([$pin yMin] + [$pin yMax]) / 2 - $y) < $reach} {
          dict set ripped [$net getName] $net
        }
      }
    }
  }
  utl::info FLW 84 "Round $round: [expr {[llength $markers] / 5}] markers left, routing [dict size $ripped] nets near them again."
  dict for {name net} $ripped {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route {*}$::all_args
}

# make the trunk the net's own wire
source [file join [file dirname [info script]] clock_trunk_wire.tcl]
