# Detailed routing completion

# land the core_clk trunk on the entry buffer and route round the new piece
source [file join [file dirname [info script]] clock_trunk_land.tcl]
detailed_route {*}$::all_args

# make the trunk the net's own wire
source [file join [file dirname [info script]] clock_trunk_wire.tcl]
