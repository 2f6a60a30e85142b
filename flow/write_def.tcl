# Stage database to DEF and netlist

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_VERILOG)
