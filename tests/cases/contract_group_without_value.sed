/^set reset_earliest /d
