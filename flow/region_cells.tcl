# A cell that a tree or a repair step adds in a fenced region joins that region's group before each
# legalisation. Left out, it would be moved outside the fence, away from the pins it was placed for.
proc join_region_groups {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] != 1} { error "region_cells: region [$region getName] has [llength $groups] groups" }
        lappend regions [$region getBoundaries] [lindex $groups 0]
    }
    if {$regions eq {}} return
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        foreach {boxes group} $regions {
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "region_cells: $joined cells joined the group of the region they were placed in"
}
