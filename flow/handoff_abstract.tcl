# Hand-off abstract of the die

read_db $::env(FINAL_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/sibillini_chip.lef
puts "hand-off: abstract in $::env(HANDOFF_DIR)"
