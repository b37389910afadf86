# SRAM ties, scan stitch, spares and checks after global placement

source $::env(TOP_FLOW_DIR)/group_sram_ties.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
if { [env_var_exists_and_non_empty SPARE_CELLS] } {
  source $::env(FLOW_SCRIPTS)/place_spares.tcl
}
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/check_macros.tcl

# Stop on unconstrained endpoints, unclocked registers, loops and the like
if {![check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]} {
    error "post_global_place: check_setup found timing setup problems"
}
source $::env(TOP_FLOW_DIR)/check_inputs.tcl
