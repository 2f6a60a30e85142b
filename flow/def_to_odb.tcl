# Layout database for sign-off

# read the technology, the cells, the pads and the SRAMs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# read the stage's DEF and write it as a database
read_def $::env(STAGE_DEF)
write_db $::env(STAGE_ODB)
puts "sign-off database: [llength [[ord::get_db_block] getInsts]] instances in $::env(STAGE_ODB)"
