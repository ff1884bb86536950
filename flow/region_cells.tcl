# The unit a cell belongs to by its name, or "" for a cell of no fenced unit. A lane's own clock gate goes with
# its lane and the scalar unit's gates with the scalar unit, but a copy of the scalar gate that the tree stage
# makes for a part of the regressor's window clocks regressor flops alone, so it goes with the regressor.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_engine\.g_lane(?:_gate)?\[(\d+)\]\.} $name -> lane]} { return lane_$lane }
    if {[string match u_engine.u_scalar_gate.u_icg_window* $name]} { return regressor }
    if {[regexp {^u_engine\.u_scalar(?:_gate)?\.} $name]} { return scalar }
    if {[string match u_engine.u_regressor.* $name]} { return regressor }
    return ""
}

# A cell that a tree or a repair step adds joins the group of its unit before each legalisation, and a cell of
# no unit the group of the region it was placed in. Left out, a unit's cell (the memories' tie cells, a gate
# copy) would be legalised outside its fence, and a free cell inside a fence would be moved out of it, away from
# the pins it was placed for.
proc join_region_groups {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] != 1} { error "region_cells: region [$region getName] has [llength $groups] groups" }
        lappend regions [$region getBoundaries] [lindex $groups 0]
    }
    if {$regions eq {}} return
    set by_name 0
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set unit [unit_of [$inst getName]]
        if {$unit ne "" && [$block findGroup $unit] ne "NULL"} {
            [$block findGroup $unit] addInst $inst
            incr by_name
            continue
        }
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
    puts "region_cells: $by_name cells joined the group of their unit, $joined the group of the region they were placed in"
}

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
