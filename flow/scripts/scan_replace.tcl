# Scan flop swap

# Swap every flop for its scan twin before the power grid exists, since
# OpenROAD's scan_replace crashes on IHP once the grid is built. The scan data
# inputs stay open until the cells have places and the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_pins [env_var_or_empty SCAN_FLOP_PINS]
if { $scan_pins eq "" } {
  set scan_pins {SCD SCE}
}
lassign $scan_pins scan_data_pin scan_enable_pin

set flop_map [env_var_or_empty SCAN_FLOP_MAP]
if { $flop_map eq "" } {
  set flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  error "scan_replace: no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# Swap each flop, keeping its name and connections
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $flop_map $master_name] } {
    continue
  }
  set scan_master [$db findMaster [dict get $flop_map $master_name]]
  if { $scan_master eq "NULL" } {
    error "scan_replace: no master [dict get $flop_map $master_name]"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}
puts "scan_replace: $swapped flops swapped for scan flops"

# Stop on any flop that has no scan twin
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { ![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm $scan_data_pin] eq "NULL" } {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $plain] } {
  error "scan_replace: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
