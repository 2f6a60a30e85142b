# Timing model of one corner

set_thread_count 4
set corner $::env(HANDOFF_CORNER)

# Read this corner's Liberty alone. With several corners loaded, the fast view took the slow
# corner's delays and hid hold misses at the board.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
puts "hand-off: $corner, [llength [[ord::get_db_block] getInsts]] instances"

# read the parasitics that sign-off timed
read_spef $::env(HANDOFF_SPEF)

# time the chip with built clock trees, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "hand-off: $corner worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# write the model
set model $::env(HANDOFF_LIB)
write_timing_model -library_name sibillini_chip_$corner $model
puts "hand-off: timing model in $model"
