# Legality and supply checks after detailed placement

check_placement -verbose
source $::env(FLOW_SCRIPTS)/check_macros.tcl
set ::env(CHECK_GRID_PLACED) 1
source $::env(FLOW_SCRIPTS)/check_grid.tcl
