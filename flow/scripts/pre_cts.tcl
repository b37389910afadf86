# Clock gates and macro clock pins before the tree

# Clone gates that clock many registers
if { [env_var_exists_and_non_empty CLOCK_GATE_MAX_SINKS] } {
  source $::env(FLOW_SCRIPTS)/clone_clock_gates.tcl
}

# Take the macros' clock pins off their nets before the tree is built. The
# tree builder would otherwise give them a macro tree of their own, clocked
# apart from the registers; hang_macro_clocks.tcl puts each on a register
# leaf once the tree stands.
set block [ord::get_db_block]
set ::macro_clock_loads {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::macro_clock_loads [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_loads] macro clock pins taken off the tree"
