# core_clk trunk wire

# Turn the trunk's special wiring into the net's own wire under its non-default rule, once detailed
# routing is done, as one path from the pad pin to the entry buffer's input. The wire is fixed, since
# the router otherwise routes the net again and narrows it at the pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set trunk_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
if {![$trunk_net isSpecial]} {
  utl::error FLW 70 "The core_clk trunk [$trunk_net getName] has no drawn wiring."
}
set rule [$trunk_net getNonDefaultRule]
if {$rule == "NULL"} {
  utl::error FLW 71 "The core_clk trunk [$trunk_net getName] has no non-default rule."
}

# read the corners of the drawn trunk: the pad end of its Metal3 wire and its two vias
set pad_end NULL
set corner_via NULL
set input_via NULL
foreach swire [$trunk_net getSWires] {
  foreach box [$swire getWires] {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box isVia]} {
      if {[[$box getTechVia] getBottomLayer] eq $metal2} {
        set corner_via [list [$box getTechVia] $x $y]
      } else {
        set input_via [list [$box getTechVia] $x $y]
      }
    } elseif {[$box getTechLayer] eq $metal3 && [$box getDY] > [$box getDX] &&
              ($pad_end eq "NULL" || [$box yMax] > [lindex $pad_end 1])} {
      set pad_end [list $x [expr {[$box yMax] - [$box getDX] / 2}]]
    }
  }
}
if {$pad_end eq "NULL" || $corner_via eq "NULL" || $input_via eq "NULL"} {
  utl::error FLW 72 "The core_clk trunk lacks its pad wire, its corner via or its via onto the entry buffer."
}
lassign $pad_end pad_x pad_y
lassign $corner_via via2 corner_x corner_y
lassign $input_via via1 input_x input_y
if {$corner_x != $input_x} {
  utl::error FLW 73 "The core_clk trunk's vias do not lie on one Metal2 wire."
}

# write the path down from the pad, along the channel and down onto the input pin
set wire [$trunk_net getWire]
if {$wire != "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $trunk_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal3 FIXED [$rule getLayerRule $metal3]
$encoder addPoint $pad_x $pad_y
$encoder addPoint $pad_x $corner_y
if {$pad_x != $corner_x} {
  $encoder addPoint $corner_x $corner_y
}
$encoder addTechVia $via2
$encoder addPoint $input_x $input_y
$encoder addTechVia $via1
$encoder end

# drop the special wiring
$trunk_net destroySWires
foreach iterm [$trunk_net getITerms] {
  $iterm clearSpecial
}
$trunk_net clearSpecial
utl::info FLW 74 [format "core_clk trunk %s written as one fixed path from (%.3f, %.3f) over y %.3f to (%.3f, %.3f) um." \
  [$trunk_net getName] [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $pad_y] [ord::dbu_to_microns $corner_y] \
  [ord::dbu_to_microns $input_x] [ord::dbu_to_microns $input_y]]
