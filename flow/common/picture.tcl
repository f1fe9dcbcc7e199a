read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# rails and meshes hidden, cells shown
foreach layer $::env(HIDE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible false
}

# The image must be given its area: without one the offscreen view has no size and nothing is written.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1600 $::env(IMAGE_FILE)
