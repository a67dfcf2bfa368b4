foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
