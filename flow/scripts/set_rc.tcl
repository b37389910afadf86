# Wire parasitics by corner

# Read the platform's layer and wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set layer_rc {}
set wire_rc {}
foreach line $rc_lines {
  if { [regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap] } {
    dict set layer_rc $layer [list $res $cap]
  } elseif { [regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap] } {
    dict set wire_rc $kind [list $res $cap]
  }
}
if { [dict size $layer_rc] == 0 || [dict size $wire_rc] != 2 } {
  error "set_rc: no layer or wire values found in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Scale capacitance by corner, as sign-off's extraction does for max and min
# RC. The platform's values are nominal, so without this the flow repairs the
# slow corner against about 11% less wire capacitance than sign-off reads.
set rc_scales [env_var_or_empty RC_CAP_SCALE]
if { $rc_scales eq "" } {
  set rc_scales {}
}

# Estimate clock wires on the layers that the router gives the clock
set clock_layers [env_var_or_empty CLOCK_WIRE_LAYERS]

foreach corner [sta::scenes] {
  set scale 1.0
  if { [dict exists $rc_scales $corner] } {
    set scale [dict get $rc_scales $corner]
  }
  dict for {layer values} $layer_rc {
    lassign $values res cap
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr { $cap * $scale }]
  }
  lassign [dict get $wire_rc signal] res cap
  set_wire_rc -corner $corner -signal -resistance $res -capacitance [expr { $cap * $scale }]
  if { $clock_layers eq "" } {
    lassign [dict get $wire_rc clock] res cap
  } else {
    set res 0.0
    set cap 0.0
    foreach layer $clock_layers {
      if { ![dict exists $layer_rc $layer] } {
        error "set_rc: CLOCK_WIRE_LAYERS names $layer, which has no values"
      }
      lassign [dict get $layer_rc $layer] layer_res layer_cap
      set res [expr { $res + $layer_res / [llength $clock_layers] }]
      set cap [expr { $cap + $layer_cap / [llength $clock_layers] }]
    }
  }
  set_wire_rc -corner $corner -clock -resistance $res -capacitance [expr { $cap * $scale }]
  puts [format "set_rc: %s capacitance x%.2f, clock wires %.3g kohm/um %.3g pF/um" \
    $corner $scale $res [expr { $cap * $scale }]]
}
