# Picture of an ECO layout with the ECO's cells highlighted

# libraries of the kit, the SRAMs and the pads
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# count the ECO's cells, eco1* for release 1.1 unless ECO_CELLS names another pattern
set cell_pattern eco1*
if { [info exists ::env(ECO_CELLS)] } {
  set cell_pattern $::env(ECO_CELLS)
}
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match $cell_pattern [$inst getName]] } {
    incr cell_count
  }
}
if { $cell_count == 0 } {
  error "picture: no cell of $::env(STAGE_DEF) matches $cell_pattern"
}
puts "picture: $cell_count cells match $cell_pattern"

# Select and save in one headless GUI session, because select does nothing outside the GUI and
# save_image alone starts the GUI only after the selection. Highlight group 1 is yellow, which stands
# out from the SRAMs, pads and keep-out. At 5 um a pixel the die gives about 510 pixels a side, and
# standard cells that are not highlighted are too small to be drawn.
gui::show "
  set highlighted \[select -type Inst -name {$cell_pattern} -highlight 1\]
  puts \"picture: \$highlighted cells highlighted\"
  if { \$highlighted != $cell_count } {
    error \"picture: $cell_count cells match, but \$highlighted are highlighted\"
  }
  save_image -resolution 5.0 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    {$::env(IMAGE_FILE)}
  gui::hide
" false
