# SRAM tie grouping

# Every tied SRAM pin (delay control, BIST and bit mask) gets a tie cell of
# its own, which the placer leaves up to 450 um from the pin, so hundreds of
# long nets cross the reorder SRAMs' channel. Drive up to eight neighbouring
# pins from one tie cell placed at their middle, inside the fanout limit of 8.
set block [ord::get_db_block]
set group_size 8
set removed 0
set kept 0

proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        } else {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    if {![string match *tie* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return $driver
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }

    # Collect the tied pins by tie cell type, in order along the macro edge
    set tied {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [tie_driver $iterm]
        if {$driver eq ""} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend tied [[[$driver getInst] getMaster] getName] [list $x $y $iterm $driver]
    }

    dict for {master pins} $tied {
        set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
            set group [lrange $pins $first [expr {$first + $group_size - 1}]]
            lassign [lindex $group [expr {[llength $group] / 2}]] x y
            set driver [lindex $group 0 3]
            set net [$driver getNet]
            foreach member [lrange $group 1 end] {
                lassign $member pin_x pin_y iterm other
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                odb::dbInst_destroy [$other getInst]
                odb::dbNet_destroy $old_net
                incr removed
            }
            [$driver getInst] setLocation $x $y
            [$driver getInst] setPlacementStatus PLACED
            incr kept
        }
    }
}
puts "group_sram_ties: $kept tie cells drive the macros' tied pins, $removed removed"
