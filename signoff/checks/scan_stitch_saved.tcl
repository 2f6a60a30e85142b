# Scan stitching on a saved placement

# read the libraries and the placed DEF
foreach lef $::env(STITCH_LEFS) {
  read_lef $lef
}
read_def $::env(STITCH_DEF)

# stitch as the flow does after global placement
source $::env(STITCH_SCRIPT)

# write the stitched layout and netlist without the ring's physical cells
write_def $::env(STITCH_OUT_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STITCH_OUT_VERILOG)
