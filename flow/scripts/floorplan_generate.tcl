# Floorplan Tcl from its generator

puts [exec $::env(PYTHON_EXE) $::env(FLOORPLAN_GENERATOR) --out $::env(FLOORPLAN_DIR)]
