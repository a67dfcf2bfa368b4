# deliberate bad input: the sign-off configuration no longer lists scan_out as inserted by scan, so the last
# register of each chain keeps its functional output budget and the clock tree check must hold it to the window
/^ports = \["scan_in\*", "scan_out\*"\]$/s/, "scan_out\*"//
