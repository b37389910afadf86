# Rows of the spine

lassign $::env(MACRO_KEEPOUT) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Find the spine's east edge, one keep-out west of the engines
set block [ord::get_db_block]
set spine_right [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfar_engine"} {
        set spine_right [expr {min($spine_right, [[$inst getBBox] xMin])}]
    }
}
set spine_right [expr {$spine_right - round($halo_x * [$block getDbUnitsPerMicron])}]

# End every row at the spine
# The channels between the engines carry no cells, and rails there would
# have no strap to reach.
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $spine_right} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($spine_right - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    }
    incr trimmed
}
puts "cut_rows: $trimmed rows ended at the spine's east edge"
