# Input delay check

# Stop on an input without an input delay. rst_n is asynchronous and bounded
# by set_max_delay alone, so it is the one input allowed none.
with_output_to_variable missing { check_setup -verbose -no_input_delay }
set undelayed {}
foreach line [split $missing "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Warning*" $name] && $name ne "rst_n"} {
        lappend undelayed $name
    }
}
if {[llength $undelayed]} {
    error "check_inputs: [llength $undelayed] inputs have no input delay: [lrange $undelayed 0 9]"
}
puts "check_inputs: every input but rst_n has an input delay"
