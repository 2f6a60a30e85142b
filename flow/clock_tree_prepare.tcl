# Clock tree preparation

# Take the SRAM clock pins off the root net, so that the tree builder balances the registers alone,
# and keep the SRAMs' names for the step after the tree, which hangs the pins on the register tree
# early.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] == "NULL"} {
    utl::error FLW 40 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [$inst getName]
  $clock_pin disconnect
}
utl::info FLW 41 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."

# Take the test arm of the lane clock multiplexer off core_clk as well, or the tree builder carries
# core_clk through it and builds the lane registers into the core_clk tree, which leaves lane_clk
# without a tree of its own. The pin goes back onto its net once the trees are built. The
# multiplexer keeps its cell, which the constraints find it by.
set lane_clock_mux [[ord::get_db_block] findInst {u_core.u_clock_reset.u_lane_clock_mux.u_cell}]
if {$lane_clock_mux == "NULL"} {
  utl::error FLW 47 "No lane clock multiplexer u_core.u_clock_reset.u_lane_clock_mux.u_cell."
}
set test_clock_pin [$lane_clock_mux findITerm A1]
set ::lane_clock_mux_test_net [[$test_clock_pin getNet] getName]
$test_clock_pin disconnect
$lane_clock_mux setDoNotTouch 1
utl::info FLW 48 "Took the test clock pin of the lane clock multiplexer off $::lane_clock_mux_test_net."
