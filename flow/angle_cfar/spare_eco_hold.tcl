# Hold endpoints of the routed top below the aim

# Run through the flow's 'run' target with one corner in CORNERS, on the
# database HOLD_DB with sign-off's extraction HOLD_SPEF and the mode's SDC
# HOLD_SDC as sign-off reads it, without the flow's free scan enable.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [llength $::env(CORNERS)] != 1 } {
  error "spare_eco_hold: name one corner in CORNERS, not $::env(CORNERS)"
}
read_db $::env(HOLD_DB)

# Read the parasitics with the divider that the file names
set divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /

unset -nocomplain ::env(SDC_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# List every endpoint below the aim, worst first
set aim $::env(HOLD_AIM)
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $aim -sort_by_slack] {
  set pin [get_full_name [$path_end pin]]
  set slack [expr { [$path_end slack] * 1e9 }]
  puts $out [format "%s %.4f" $pin $slack]
  puts [format "spare_eco_hold: %s %.4f ns" $pin $slack]
  incr count
}
close $out
set worst [sta::worst_slack -min]
puts [format "spare_eco_hold: %d endpoints below %.3f ns, worst hold %.4f ns" $count $aim $worst]
