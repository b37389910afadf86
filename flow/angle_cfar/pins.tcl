# Pins of the top

# The pin regions leave the order of the pins inside each region to the pin
# placer, which follows the netlist, so a changed netlist moves pins that
# the SoC has already routed to. Every signal pin goes where release 1.1's
# final layout has it, read from its footprint in PIN_START_DEF.
source $::env(FLOORPLAN_DIR)/pins.tcl

set stream [open $::env(PIN_START_DEF)]
set text [read $stream]
close $stream
if { ![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins_text] } {
  error "pins: no PINS section in $::env(PIN_START_DEF)"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set placed 0
foreach statement [split $pins_text ";"] {
  if { ![regexp {^\s*- (\S+) } $statement -> name] || [regexp {USE (POWER|GROUND)} $statement] } {
    continue
  }
  if { ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2] || \
       ![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> - x y orient] } {
    error "pins: cannot read the shape of pin $name"
  }
  if { $orient ne "N" } {
    error "pins: pin $name has orientation $orient, only N is read"
  }
  if { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
    error "pins: release 1.1's pin $name is not a port of this netlist"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x + ($x1 + $x2) / 2.0) / $dbu }] [expr { ($y + ($y1 + $y2) / 2.0) / $dbu }]] \
    -pin_size [list [expr { double($x2 - $x1) / $dbu }] [expr { double($y2 - $y1) / $dbu }]]
  incr placed
}
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
if { $placed != $signal_ports } {
  error "pins: release 1.1 places $placed pins, the netlist has $signal_ports signal ports"
}
# Clear the regions, since the pin placer runs again at placement: it
# keeps the fixed pins, and with regions over fixed pins it stops
clear_io_pin_constraints
puts "pins: $placed pins where release 1.1 has them, fixed"
