# Picture of a placed chip

# libraries of the kit, the SRAMs and the pads
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw the cell density over macros and pads without the supply grid, which hides the cells. At
# 6.5 um a pixel a die of 2.7 mm gives some 400 pixels a side and a file under 300 kB.
save_image -resolution 6.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGE_FILE)
