# Sibillini-RTR synthesis

# read the output folder and the constraints from the make rule
lassign $argv out_dir sdc_file
file mkdir $out_dir

set_thread_count 8

# read slow-corner libraries, standard cells first for the units, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# read the technology for wire estimates in place of the wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# collect the platform's DONT_USE_CELLS
set platform_config [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk]
set platform_text [string map [list "\\\n" " "] [read $platform_config]]
close $platform_config
set platform_dont_use {}
foreach {line cells} [regexp -all -inline -line {^export DONT_USE_CELLS \+?= (.*)$} $platform_text] {
  lappend platform_dont_use {*}$cells
}

# Bar the pads, which synthesis would otherwise use as buffers, and the platform's dont-use cells.
set_dont_use [concat sg13g2_IOPad* $platform_dont_use]

# keep every register, triplicated copies and synchronizer stages included
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL, package first
set package rtl/sibillini_pkg.sv
set sources [list $package]
foreach source [lsort [glob rtl/*.sv]] {
  if {$source ne $package} {
    lappend sources $source
  }
}

# Name each bit of an unpacked array by its place in the whole array, element 0 highest, as the
# sign-off reader of the RTL does. By element, one-bit rows pair with the wrong RTL register.
read_rtl -top sibillini_chip -arrays registers {*}$sources

# read the functional constraints
read_sdc $sdc_file

# Clock gates and the test clock multiplexer are placed by hand on clock nets, so they stay as written.
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
set_dont_touch $clock_cells
puts "synthesis: [llength $clock_cells] clock gates and clock multiplexers held"

# Hold every pad, so that the ring stays whole where the core does not read a pad yet.
set pad_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch $pad_cells
puts "synthesis: [llength $pad_cells] pads held"

# synthesize, keeping the inner stages for the equivalence check
synthesize -stages $out_dir/stages

# write the netlist and the constraints that go with it
write_netlist $out_dir/sibillini_chip.v
file copy -force $sdc_file $out_dir/sibillini_chip.sdc

# report results, cells and the worst paths
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_check_types > $out_dir/electrical.txt

# count cells by kind
set counts [dict create total 0 logic 0 buffers 0 ties 0 pads 0 macros 0 flops 0 clock_gates 0]
set areas [dict create total 0.0 logic 0.0 buffers 0.0 pads 0.0 macros 0.0]
set flops [all_registers -cells -edge_triggered]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts total
  dict set areas total [expr {[dict get $areas total] + $area}]
  if {[string match sg13g2_IOPad* $master]} {
    set kind pads
  } elseif {[get_property $cell is_macro] || $master in $macros} {
    set kind macros
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
    set kind ties
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {[dict exists $areas $kind]} {
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  if {$master eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  }
}
foreach flop $flops {
  if {![get_property $flop is_macro] && [get_property $flop ref_name] ni $macros} {
    dict incr counts flops
  }
}
set standard_cells [expr {[dict get $counts total] - [dict get $counts pads] - [dict get $counts macros]}]
set standard_area [expr {[dict get $areas total] - [dict get $areas pads] - [dict get $areas macros]}]

# write the cell count report
set report [open $out_dir/cell_count.txt w]
puts $report [format "%-40s %12s" "figure" "value"]
puts $report [format "%-40s %12d" "logic cells (no buffers, ties, pads, macros)" [dict get $counts logic]]
puts $report [format "%-40s %12d" "buffers" [dict get $counts buffers]]
puts $report [format "%-40s %12d" "tie cells" [dict get $counts ties]]
puts $report [format "%-40s %12d" "standard cells" $standard_cells]
puts $report [format "%-40s %12d" "flip-flops" [dict get $counts flops]]
puts $report [format "%-40s %12d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-40s %12d" "pads" [dict get $counts pads]]
puts $report [format "%-40s %12d" "SRAM macros" [dict get $counts macros]]
puts $report [format "%-40s %12d" "total cells" [dict get $counts total]]
puts $report [format "%-40s %12.1f" "logic area um2" [dict get $areas logic]]
puts $report [format "%-40s %12.1f" "standard cell area um2" $standard_area]
puts $report [format "%-40s %12.1f" "SRAM area um2" [dict get $areas macros]]
puts $report [format "%-40s %12.1f" "pad area um2" [dict get $areas pads]]
puts $report [format "%-40s %12.1f" "total area um2" [dict get $areas total]]
puts $report [format "%-40s %12.4f" "worst setup slack ns" [worst_slack -max]]
puts $report [format "%-40s %12.4f" "total negative slack ns" [total_negative_slack -max]]
close $report
