# Lane bus windows of one corner

set_thread_count 4
set corner $::env(HANDOFF_CORNER)
set lane_clock lane_clk

proc fail {text} {
  puts "hand-off: FAIL: $::corner lane windows: $text"
  exit 1
}

# read this corner's views, the final layout and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(HANDOFF_SPEF)

# Keep the SDC's board driver and 10 pF load, so that every figure counts from the lane_clk edge at the board.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "hand-off: $corner lane windows from $::env(HANDOFF_SDC)"

# Report the worst path of one pin and read its edges, external delay, arrival and slack from the text.
proc path_figures {pin delay_type from to} {
  sta::redirect_string_begin
  set status [catch {report_checks -from $from -to $to -path_delay $delay_type -format full -digits 3} message]
  set text [sta::redirect_string_end]
  if {$status != 0} {
    fail "report_checks through $pin: $message"
  }
  if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
    fail "no $delay_type path through $pin"
  }
  set paths [regexp -all {slack \((?:MET|VIOLATED)\)} $text]
  if {$paths != 1} {
    puts $text
    fail "$paths slack lines in the $delay_type report through $pin, one expected"
  }
  set number {(-?[0-9]+\.[0-9]+)}
  set edges [regexp -all -inline -line "^\\s*\\S+\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $text]
  set found [regexp -line "^\\s*$number\\s+data arrival time" $text -> arrival]
  incr found [regexp -line "^\\s*$number\\s+slack \\(" $text -> slack]
  incr found [regexp -line {^Endpoint: (\S+)} $text -> endpoint]
  if {[llength $edges] != 4 || $found != 3} {
    puts $text
    fail "the $delay_type path through $pin was not read"
  }
  set figures [dict create launch [lindex $edges 1] capture [lindex $edges 3] arrival $arrival slack $slack endpoint $endpoint]
  if {[regexp -line "^\\s*$number\\s+\\S+\\s+\\S?\\s*input external delay" $text -> external]} {
    dict set figures external $external
  }
  return $figures
}

# Clock-to-out is the arrival at the pin from the launching edge, the earliest on the hold path and
# the latest on the setup path.
proc output_window {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set fastest [path_figures $name min [get_clocks $::lane_clock] $pin]
    set slowest [path_figures $name max [get_clocks $::lane_clock] $pin]
    set minimum [expr {[dict get $fastest arrival] - [dict get $fastest launch]}]
    set maximum [expr {[dict get $slowest arrival] - [dict get $slowest launch]}]
    puts [format "hand-off: %s %-16s clock-to-out %.3f to %.3f ns" $::corner $name $minimum $maximum]
    if {$earliest eq "" || $minimum < $earliest} {
      set earliest $minimum
    }
    if {$latest eq "" || $maximum > $latest} {
      set latest $maximum
    }
  }
  return [list [format %.3f $earliest] [format %.3f $latest] - -]
}

# The external delay plus the slack is the latest (setup) or earliest (hold) arrival that the pin
# accepts. Setup is given before the capturing edge and hold after it.
proc input_window {pins} {
  set setup ""
  set hold ""
  foreach pin $pins {
    set name [get_full_name $pin]
    set late [path_figures $name max $pin [get_clocks $::lane_clock]]
    set early [path_figures $name min $pin [get_clocks $::lane_clock]]
    foreach figures [list $late $early] {
      if {![dict exists $figures external]} {
        fail "no input external delay on $name"
      }
    }
    set before [expr {[dict get $late capture] - [dict get $late launch] - [dict get $late external] - [dict get $late slack]}]
    set after [expr {[dict get $early launch] + [dict get $early external] - [dict get $early slack] - [dict get $early capture]}]
    puts [format "hand-off: %s %-16s setup %.3f ns before the edge at %s, hold %.3f ns after it at %s" \
      $::corner $name $before [dict get $late endpoint] $after [dict get $early endpoint]]
    if {$setup eq "" || $before > $setup} {
      set setup $before
    }
    if {$hold eq "" || $after > $hold} {
      set hold $after
    }
  }
  return [list - - [format %.3f $setup] [format %.3f $hold]]
}

# find the lane ports by their K flags
set port_numbers {}
foreach flag [get_ports -quiet p*_tx_k] {
  if {[regexp {^p([0-9]+)_tx_k$} [get_full_name $flag] -> number]} {
    lappend port_numbers $number
  }
}
if {[llength $port_numbers] == 0} {
  fail "no lane port found"
}

# time each group, transmit then receive
set rows {}
foreach number [lsort -integer $port_numbers] {
  foreach direction {tx rx} {
    set group p${number}_$direction
    set pins [get_ports -quiet [list ${group}_data\[*\] ${group}_k]]
    if {[llength $pins] == 0} {
      fail "group $group has no pins"
    }
    if {$direction eq "tx"} {
      set window [output_window $pins]
    } else {
      set window [input_window $pins]
    }
    lappend rows [concat $group $corner [llength $pins] $window]
  }
}

# write the rows of this corner
set table $::env(HANDOFF_WINDOWS)
set stream [open $table w]
foreach row $rows {
  puts $stream [join $row " "]
}
close $stream
puts "hand-off: $corner lane windows of [llength $rows] groups in $table"
