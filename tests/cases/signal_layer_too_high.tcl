# Settings with a signal layer above Metal5, a known bad input for scripts/check_floorplan.tcl
source flow/config.tcl
set signal_layers {Metal2 TopMetal1}
