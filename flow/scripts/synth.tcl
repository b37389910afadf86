# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Read the library options
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [env_var_or_empty DONT_USE_CELLS] {
  lappend dont_use_args -dont_use $cell
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_args [list -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr]
if { [env_var_exists_and_non_empty ABC_CLOCK_PERIOD_IN_PS] } {
  lappend abc_args -D $::env(ABC_CLOCK_PERIOD_IN_PS)
}

# Keep registers that equal others by design, such as one reset register per
# engine, which synthesis would otherwise merge into one
foreach pattern [env_var_or_empty SYNTH_KEEP_CELLS] {
  setattr -set keep 1 $::env(DESIGN_NAME)/c:$pattern
}

# Run coarse and fine synthesis, flat
synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name each flop after the register it holds, for the equivalence check
splitnets
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*
opt -purge

# Map latches
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Gate enabled registers with the test-enable gate
lassign $::env(CLOCK_GATE_CELL) gate_cell gate_pins
setattr -set explicit_gate 1 t:$gate_cell
clockgate -pos $gate_cell $gate_pins -tie_lo $::env(CLOCK_GATE_TEST_PIN) \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Drive the test enable of each inferred gate from the scan enable port
yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate [tee -q -s result.string select -list t:$gate_cell a:explicit_gate %d] {
  set name [lindex [split $gate /] end]
  connect -port $name $::env(CLOCK_GATE_TEST_PIN) $::env(SCAN_ENABLE_PORT)
  incr inferred
}
yosys cd ..
puts "Inferred clock gates with $::env(CLOCK_GATE_TEST_PIN) on $::env(SCAN_ENABLE_PORT): $inferred"
setattr -unset explicit_gate t:$gate_cell

# Map flops and logic
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
