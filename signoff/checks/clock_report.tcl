# Clock tree report for one mode and corner

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "clock_report: FAIL: $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    puts "clock_report: FAIL: missing input $path"
    exit 1
  }
  return $path
}

set mode [setting CLOCK_REPORT_MODE]
set corner [setting CLOCK_REPORT_CORNER]
set role [setting CLOCK_REPORT_ROLE]
set def_file [need_file [setting CLOCK_REPORT_DEF]]
set spef_file [need_file [setting CLOCK_REPORT_SPEF]]
set sdc_files [setting CLOCK_REPORT_SDC]
set lane_clock [setting CLOCK_REPORT_LANE_CLOCK]
set lane_limit [setting CLOCK_REPORT_LANE_LIMIT_NS]
set port_sides [setting CLOCK_REPORT_PORTS]
puts "clock_report: mode $mode, corner $corner ($role), DEF $def_file, SPEF $spef_file"

# read the layout and the corner's views
foreach lef [setting CLOCK_REPORT_LEFS] {
  read_lef [need_file $lef]
}
foreach liberty [setting CLOCK_REPORT_LIBS] {
  read_liberty [need_file $liberty]
}
read_def $def_file
if {[catch {read_spef $spef_file} message]} {
  puts "clock_report: FAIL: read_spef: $message"
  exit 1
}

# read the mode's constraints after the tree
set ::clock_tree_built 1
set sdc_text ""
foreach sdc $sdc_files {
  set stream [open [need_file $sdc]]
  append sdc_text [read $stream]
  close $stream
  if {[catch {read_sdc $sdc} message]} {
    puts "clock_report: FAIL: read_sdc $sdc: $message"
    exit 1
  }
}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# judge core utilization: standard cells and SRAMs in the core, without fill
set utilization_limit [setting CLOCK_REPORT_UTILIZATION_LIMIT]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || !([string match CORE* $type] || $type eq "BLOCK")} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "clock_report: core utilization %.1f%% (%.0f of %.0f um2 in cells and SRAMs, no fill), limit %.1f%%" \
  $utilization [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}] $utilization_limit]
if {$utilization > $utilization_limit} {
  fail [format "core utilization %.1f%% over %.1f%%" $utilization $utilization_limit]
}

# Arrival of the rising clock edge at each register clock pin, so the insertion delay from the pad.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && [string is double $value]} {
      lappend values $value
    }
  }
  return $values
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

report_tns

# judge lane_clk insertion at the lane registers
if {[llength [get_clocks -quiet $lane_clock]] == 0} {
  puts "clock_report: $lane_clock is not a clock in mode $mode, its insertion is judged in the functional mode"
} else {
  set lane_pins [all_registers -clock [get_clocks $lane_clock] -clock_pins -edge_triggered]
  set lane_arrivals [arrivals $lane_pins]
  if {[llength $lane_arrivals] == 0} {
    fail "no register on $lane_clock has a clock arrival"
  } else {
    set latest [tcl::mathfunc::max {*}$lane_arrivals]
    set earliest [tcl::mathfunc::min {*}$lane_arrivals]
    puts [format "clock_report: %s insertion %.3f to %.3f ns at %d registers" $lane_clock $earliest $latest [llength $lane_arrivals]]
    if {$role eq "slow" && $latest > $lane_limit} {
      fail [format "%s insertion %.3f ns over %.1f ns" $lane_clock $latest $lane_limit]
    }
  }
}

# report skew at the port registers of each side
foreach {side inputs outputs} $port_sides {
  set input_ports [get_ports -quiet $inputs]
  set output_ports [get_ports -quiet $outputs]
  if {[llength $input_ports] == 0 || [llength $output_ports] == 0} {
    fail "side $side: no ports match $inputs or $outputs"
    continue
  }
  set capture [get_fanout -from $input_ports -endpoints_only -flat -only_cells -trace_arcs enabled]
  set launch [get_fanin -to $output_ports -startpoints_only -flat -only_cells -trace_arcs enabled]
  set capture_arrivals [arrivals [register_clock_pins $capture]]
  set launch_arrivals [arrivals [register_clock_pins $launch]]
  set both [concat $capture_arrivals $launch_arrivals]
  if {[llength $capture_arrivals] == 0 || [llength $launch_arrivals] == 0} {
    fail "side $side: [llength $capture_arrivals] capture and [llength $launch_arrivals] output registers with a clock arrival"
    continue
  }
  set latest [tcl::mathfunc::max {*}$both]
  set earliest [tcl::mathfunc::min {*}$both]
  puts [format "clock_report: side %s port registers %d capture, %d output, arrival %.3f to %.3f ns, skew %.3f ns" \
    $side [llength $capture_arrivals] [llength $launch_arrivals] $earliest $latest [expr {$latest - $earliest}]]
}

# Read the clock-path slew limit from the SDC text, since the timer keeps no query for it.
set limits {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match "*-clock_path*" $arguments]} {
    foreach word $arguments {
      if {[string is double -strict $word]} {
        lappend limits $word
        break
      }
    }
  }
}
if {[llength $limits] == 0} {
  puts "clock_report: the SDC sets no set_max_transition -clock_path, so clock-tree slew is not judged"
} else {
  set slew_limit [tcl::mathfunc::min {*}$limits]
  set checked 0
  set over 0
  set worst 0.0
  set worst_pin ""
  # A pin is on the clock tree when clocks reach it: buffers, gates, muxes and register clock pins.
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      continue
    }
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 20} {
        puts [format "clock_report: slew %.3f ns at %s" $slew [get_full_name $pin]]
      }
    }
  }
  puts [format "clock_report: clock-tree slew at %d pins, worst %.3f ns at %s, limit %.3f ns" $checked $worst $worst_pin $slew_limit]
  if {$checked == 0} {
    fail "no clock-tree pin has a slew"
  } elseif {$over > 0} {
    fail [format "%d clock-tree pins over the slew limit of %.3f ns" $over $slew_limit]
  }
}

if {[llength $failures] > 0} {
  puts "clock_report: FAIL $mode $corner: [llength $failures] failures"
  exit 1
}
puts "clock_report: PASS $mode $corner"
