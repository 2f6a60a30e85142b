# Picture of the routed chip

# libraries of the kit, the SRAMs and the pads
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Draw the signal wires over cells, macros and pads, without the supply grid and the fill cells,
# which hide them. At 5 um a pixel the die gives about 510 pixels a side.
save_image -resolution 5.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
