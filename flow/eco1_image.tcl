# Picture of the release 1.1 layout with the ECO's cone cells highlighted

# libraries of the kit, the SRAMs and the pads
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Highlight the cells that the ECO copied, over cells, macros and pads without the wires, the supply
# grid and the fill cells. At 5 um a pixel the die gives about 510 pixels a side.
select -type Inst -name "eco1*" -highlight 0
save_image -resolution 5.0 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
