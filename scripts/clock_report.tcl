# Clock arrival at every sink, one corner

# Run by clock_report.py in a session of its own for each corner, so that no
# other corner's delays mix into the arrivals.
set corner $::env(CLOCK_REPORT_CORNER)
define_corners $corner
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_REPORT_ODB)
foreach sdc $::env(CLOCK_REPORT_SDC) {
  read_sdc $sdc
}

# Read or extract the parasitics
if { $::env(CLOCK_REPORT_SPEF) ne "" } {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_REPORT_RCX_RULES)
  set scale $::env(CLOCK_REPORT_RC_SCALE)
  adjust_rc -cc_factor $scale -gndc_factor $scale -res_factor 1.0
  set spef [file rootname $::env(CLOCK_REPORT_OUT)].spef
  write_spef $spef
  read_spef $spef
}
set_propagated_clock [all_clocks]

# Drop the on-chip variation derates: the budget is for the tree's own delay
unset_timing_derate
report_worst_slack -max

# Arrival of one pin's rising clock edge, in ns
proc arrival_ns { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" } {
    return ""
  }
  return [expr { [$path arrival] * 1e9 }]
}

# Write the source and every sink: register and macro clock pins
set from [sta::find_pin $::env(CLOCK_REPORT_FROM)]
if { $from eq "NULL" } {
  error "clock_report: no pin or port $::env(CLOCK_REPORT_FROM)"
}
set out [open $::env(CLOCK_REPORT_OUT) w]
puts $out "source\t$::env(CLOCK_REPORT_FROM)\t-\t[arrival_ns $from]"
set sinks 0
set unclocked 0
foreach pin [all_registers -clock_pins -clock [get_clocks $::env(CLOCK_REPORT_CLOCK)]] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "register" }]
  set arrival [arrival_ns $pin]
  if { $arrival eq "" } {
    incr unclocked
    continue
  }
  puts $out "$kind\t[get_full_name $pin]\t[$inst getName]\t$arrival"
  incr sinks
}
puts $out "unclocked\t-\t-\t$unclocked"
close $out
puts "clock_report: $corner, $sinks sinks written, $unclocked without an arrival"
