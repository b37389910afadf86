# Placement report of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/place_summary.rpt w]
proc note {text} {
    upvar summary summary
    puts $text
    puts $summary $text
}

# Setup at the slow corner, hold at the fast corner
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/place_hold_fast.rpt
note "setup slow: WNS [format %.3f [sta::worst_slack -max -scene slow]] ns, TNS [format %.3f [sta::total_negative_slack -max -scene slow]] ns"
note "hold fast: WNS [format %.3f [sta::worst_slack -min -scene fast]] ns, TNS [format %.3f [sta::total_negative_slack -min -scene fast]] ns"

# Worst setup endpoint by clock group
foreach clock {clk fclk} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -to [get_clocks $clock]]
    foreach path $paths {
        note "worst $clock: [format %.3f [get_property $path slack]] ns from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
}

# The top's own cells, apart from macros
set block [ord::get_db_block]
set counts [dict create logic 0 flops 0 buffers 0 gates 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts logic
    if {[string match *dfrbp* $name] || [string match *sdf* $name]} {
        dict incr counts flops
    } elseif {[string match *buf* $name] || [string match *inv* $name]} {
        dict incr counts buffers
    } elseif {[string match *gcp* $name]} {
        dict incr counts gates
    }
}
note "own cells: [dict get $counts logic] ([dict get $counts flops] flops, [dict get $counts gates] clock gates, [dict get $counts buffers] buffers and inverters), [format %.0f $cell_area] um2"

# Spine utilization: the rows exist only in the spine, off the macro keep-outs
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / 1e3 * [$box dy] / 1e3}]
}
note "spine rows: [format %.0f $row_area] um2, utilization [format %.1f [expr {100.0 * $cell_area / $row_area}]]%"

# Congestion from a global route
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
close $summary
