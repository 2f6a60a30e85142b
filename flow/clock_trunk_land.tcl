# core_clk trunk landing

# Add the trunk's last piece over the entry buffer, a Metal2 wire from the core edge down to the
# input pin and the via onto it, to the special wiring once no placement step follows. The next
# detailed route moves any wire of another net out of its way.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set trunk_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
if {![$trunk_net isSpecial]} {
  utl::error FLW 76 "The core_clk trunk [$trunk_net getName] has no drawn wiring."
}

# find the drawn Metal2 wire that ends at the core edge
set core [$block getCoreArea]
set descent NULL
foreach swire [$trunk_net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $metal2 && [$box yMin] == [$core yMax]} {
      set descent $box
      set swire_of_descent $swire
    }
  }
}
if {$descent eq "NULL"} {
  utl::error FLW 77 "The core_clk trunk has no Metal2 wire that ends at the core edge."
}

# land on the Metal1 track nearest the middle of the input pin
set input_box [[[$block findInst core_clock_entry] findITerm A] getBBox]
set input_x [expr {([$descent xMin] + [$descent xMax]) / 2}]
set pin_middle [expr {([$input_box yMin] + [$input_box yMax]) / 2}]
set input_y NULL
foreach track [[$block findTrackGrid [$tech findLayer Metal1]] getGridY] {
  if {$input_y eq "NULL" || abs($track - $pin_middle) < abs($input_y - $pin_middle)} {
    set input_y $track
  }
}
if {$input_x <= [$input_box xMin] || $input_x >= [$input_box xMax]} {
  utl::error FLW 78 "The core_clk trunk's Metal2 wire misses the entry buffer's input pin."
}
set half [expr {[$descent getDX] / 2}]
odb::dbSBox_create $swire_of_descent $metal2 [$descent xMin] [expr {$input_y - $half}] [$descent xMax] [$core yMax] NONE
odb::dbSBox_create $swire_of_descent [$tech findVia Via1_XX] $input_x $input_y NONE
utl::info FLW 79 [format "core_clk trunk landed on the entry buffer's input at (%.3f, %.3f) um." \
  [ord::dbu_to_microns $input_x] [ord::dbu_to_microns $input_y]]
