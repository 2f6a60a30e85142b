# Stage database routing guides

read_db $::env(STAGE_ODB)
write_guides $::env(GUIDE_FILE)
