# Timing of a routed layout in the ECO sessions
#
# The session sets ::output_dir and reads the slow and fast corners' libraries and the layout
# first.

# Read the modes' constraints and define a scene for each mode at the slow and the fast corner.
proc define_timing_scenes {} {
  set ::clock_tree_built 1
  set ::scenes {}
  foreach {mode sdc} $::env(ECO_MODES) {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $::env(ECO_MODES) {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
      lappend ::scenes ${mode}_$corner
    }
  }
}

# Return setup and hold WNS and TNS of each scene.
proc timing_figures {} {
  set figures {}
  foreach scene $::scenes {
    dict set figures $scene [list \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return $figures
}

# Extract the routed wires for the timer, without the port nets. These join pad and bond pad by
# abutment, and the extraction prices the bond pad's metal as 1.9 pF of wire, which sign-off
# leaves out as well. The port nets keep their global-route estimates.
proc read_extraction {} {
  set spef [file join $::output_dir eco_extracted.spef]
  extract_parasitics -ext_model_file $::env(ECO_EXTRACTION_RULES)
  write_spef $spef.all
  set input [open $spef.all]
  set output [open $spef w]
  set net_lines {}
  set port_net 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net_lines [list $line]
      set port_net 0
    } elseif {[llength $net_lines] > 0} {
      lappend net_lines $line
      if {[string match {\*P *} $line]} {
        set port_net 1
      }
      if {$line eq "*END"} {
        if {!$port_net} {
          puts $output [join $net_lines \n]
        }
        set net_lines {}
      }
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  read_spef $spef
  file delete $spef.all $spef
}
