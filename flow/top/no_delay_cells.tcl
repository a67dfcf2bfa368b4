set_dont_use [get_lib_cells {*/HB3xp67_* */HB4xp67_*}]
