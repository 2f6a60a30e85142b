# Database of the held routing: read the spliced DEF, check and time it, and write it
#
# The spliced layout joins the released wiring of the held nets and the new wiring of the routed
# ones, so it is checked again as a whole: router markers, antennas, open nets, and setup and hold
# of both modes at the slow and fast corners on extracted wires. It is written only if all pass.

set_thread_count $::env(NUM_CORES)
set output_dir [file dirname $::env(ECO1_HOLD_OUTPUT)]

# read the corners with cells, pads and SRAMs
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# read the technology and the spliced layout
foreach lef $::env(ECO1_HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_HOLD_INPUT)
set block [ord::get_db_block]

# A layout whose start was read from DEF has no supply rules, so the cells that the ECO added are on
# no supply net. Give it the rules of the pad ring and grid, and connect every cell.
if {[info exists ::env(ECO1_SUPPLY_RULES)] && $::env(ECO1_SUPPLY_RULES)} {
  foreach {net pattern} {VDD vdd VSS vss IOVDD iovdd IOVSS iovss VDD VDD VSS VSS VDD VDD! VDD VDDARRAY! VSS VSS!} {
    add_global_connection -net $net -pin_pattern "^$pattern\$"
  }
  global_connect
}

# timing figures, extraction and the scenes of both modes
source [file join [file dirname [info script]] eco_timing.tcl]
define_timing_scenes
source $::env(PLATFORM_DIR)/setRC.tcl

# check the wiring as a whole
set marker_report [file join $output_dir hold_spliced_markers.rpt]
drt::check_drc -output_file $marker_report
set file [open $marker_report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antenna_violations [check_antennas -report_file [file join $output_dir hold_spliced_antennas.rpt]]
set routed [design_is_routed]
set clean [expr {$markers == 0 && $antenna_violations == 0 && $routed}]

# time it on extracted wires, which the extraction gives only for a layout without shorts
set figures {}
if {$clean} {
  read_extraction
  set figures [timing_figures]
}

set lines [list "Spliced layout $::env(ECO1_HOLD_INPUT)" ""]
lappend lines [format "%-30s %d" "router markers" $markers]
lappend lines [format "%-30s %d" "antenna violations" $antenna_violations]
lappend lines [format "%-30s %s" "all nets routed" [expr {$routed ? "yes" : "no"}]]
lappend lines ""
lappend lines [format "%-30s %-11s %9s %9s %9s %9s" "timing, ns" "scene" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {scene values} $figures {
  lappend lines [format "%-30s %-11s %9.3f %9.3f %9.3f %9.3f" "extracted" $scene {*}$values]
}
set met [expr {$clean
  && [tcl::mathfunc::min {*}[lmap values [dict values $figures] {lindex $values 0}]] >= 0
  && [tcl::mathfunc::min {*}[lmap values [dict values $figures] {lindex $values 2}]] >= 0}]
lappend lines ""
lappend lines [format "%-30s %s" "setup and hold met" [expr {$met ? "yes" : "no"}]]
set report [open $::env(ECO1_HOLD_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {!$met} {
  utl::error FLW 73 "the spliced layout has $markers router markers, $antenna_violations antenna violations, [expr {$routed ? "no" : "some"}] open nets, or misses setup or hold."
}
write_db $::env(ECO1_HOLD_OUTPUT)
