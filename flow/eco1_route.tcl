# Detailed routing and wiring check of the functional ECO's sessions

# Route in detail with the flow's settings, the router's markers going to report drc_report.
proc eco1_detailed_route {drc_report} {
  set ::eco1_route_args [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 5]
  foreach {variable option} {DETAILED_ROUTE_END_ITERATION -droute_end_iter OR_SEED -or_seed} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend ::eco1_route_args $option $::env($variable)
    }
  }
  detailed_route {*}$::eco1_route_args
}

# Repair antennas as the flow's detailed routing does, with command before run ahead of each round's
# repair and command after behind its routing. Write what is left to report antenna_report, and
# return the count of rounds and the count of violations left.
proc eco1_antenna_rounds {antenna_report {before {}} {after {}}} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    uplevel #0 $before
    repair_antennas
    detailed_route {*}$::eco1_route_args
    uplevel #0 $after
    incr rounds
  }
  return [list $rounds [check_antennas -report_file $antenna_report]]
}

# Check the finished wiring into report marker_report, and return the count of the router's markers.
proc eco1_wiring_markers {marker_report} {
  drt::check_drc -output_file $marker_report
  set file [open $marker_report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  return $markers
}
