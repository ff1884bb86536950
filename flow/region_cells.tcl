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
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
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

# The tree builder keeps its buffers out of every fence, which left a register tree of 8,600 buffers and
# 560 ps of skew on the fenced placement. The fences are therefore taken off for the tree alone and put back
# with the same boxes and members, before any repair or legalisation.
proc lift_regions {} {
    set block [ord::get_db_block]
    set saved {}
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        foreach group [$region getGroups] {
            set members [lmap inst [$group getInsts] { $inst getName }]
            lappend saved [list [$region getName] [$region getRegionType] $boxes [$group getName] $members]
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    puts "region_cells: [llength $saved] regions lifted"
    return $saved
}

proc restore_regions {saved} {
    set block [ord::get_db_block]
    foreach entry $saved {
        lassign $entry name type boxes group_name members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes { odb::dbBox_create $region {*}$box }
        set group [odb::dbGroup_create $region $group_name]
        foreach member $members { $group addInst [$block findInst $member] }
    }
    puts "region_cells: [llength $saved] regions restored"
    join_region_groups
}
