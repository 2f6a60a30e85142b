# Stage database to DEF and netlist

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# Leave bond pads, pad corners and I/O fillers out of the netlist, since they have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_VERILOG)
