# SPARE CELLS
# Groups of unused cells on a grid over the core, for later metal-only changes. Every spare is named
# spare_<column>_<row>_<kind>, so that the checks can tell them from the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

set spare_kinds {
    flop  SDFHx1_ASAP7_75t_L
    nand  NAND2x1_ASAP7_75t_L
    nor   NOR2x1_ASAP7_75t_L
    inv_a INVx1_ASAP7_75t_L
    inv_b INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
}

# GRID
# A pitch of 27.5 um at most keeps every point of the core within 19.5 um of a group centre.
set pitch [expr {round(27.5 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]

# A group takes about 4 um of one row from 2 um west of its point. A point whose group would come within 2 um of
# a macro moves along its row to the nearest clear place in its grid cell, or is skipped if there is none.
set clearance [expr {round(2.0 * $dbu)}]
set west [expr {round(2.0 * $dbu) + $clearance}]
set east [expr {round(2.0 * $dbu) + $clearance}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc clear_of {macros x y west east clearance} {
    foreach box $macros {
        if {$x + $east > [$box xMin] && $x - $west < [$box xMax] &&
            $y + $clearance > [$box yMin] && $y - $clearance < [$box yMax]} { return 0 }
    }
    return 1
}
set points {}
set shift [expr {round(0.5 * $dbu)}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set centre_x [expr {[$core xMin] + $column * $step_x + $step_x / 2}]
        set y [expr {[$core yMin] + $row * $step_y + $step_y / 2}]
        set found ""
        for {set offset 0} {$offset < $step_x / 2 - $east && $found eq ""} {incr offset $shift} {
            foreach x [list [expr {$centre_x - $offset}] [expr {$centre_x + $offset}]] {
                if {$found eq "" && [clear_of $macros $x $y $west $east $clearance]} { set found $x }
            }
        }
        if {$found eq ""} {
            puts [format "spares: point %d,%d at (%.1f, %.1f) um skipped, no room clear of the macros" $column $row \
                [expr {double($centre_x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        if {$found != $centre_x} {
            puts [format "spares: point %d,%d moved %.1f um along its row, clear of the macros" $column $row \
                [expr {double($found - $centre_x) / $dbu}]]
        }
        lappend points [list $column $row $found $y]
    }
}

# UTILISATION STOP
# The stop compares the final utilisation that the spares lead to: the area now, before repair, plus the spares,
# plus the 2.76 points that the tree, repair, hold and ECO cells added from this point to the final layout of
# release 1.2 (58.74% to 61.50%, signoff-10). It keeps 0.1 point (26 um2, about 360 hold buffers) under the 62%
# bar for a placement that needs more of them.
set bar 62.0
set margin 0.1
set growth 2.76
proc master_area {master} { return [expr {double([$master getWidth]) * [$master getHeight]}] }
set used 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set used [expr {$used + [master_area [$inst getMaster]]}]
}
set group_area [expr {[master_area [$db findMaster TIEHIx1_ASAP7_75t_L]] + [master_area [$db findMaster TIELOx1_ASAP7_75t_L]]}]
foreach {kind name} $spare_kinds {
    if {[$db findMaster $name] eq "NULL"} { error "spares: no master $name" }
    set group_area [expr {$group_area + [master_area [$db findMaster $name]]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set spare_area [expr {[llength $points] * $group_area}]
set now [expr {100.0 * $used / $core_area}]
set projected [expr {$now + 100.0 * $spare_area / $core_area + $growth}]
puts [format "spares: %d groups of %.3f um2, %.1f um2, utilisation %.2f%% now, %.2f%% with spares, %.2f%% projected final" \
    [llength $points] [expr {$group_area / $dbu / $dbu}] [expr {$spare_area / $dbu / $dbu}] $now \
    [expr {$now + 100.0 * $spare_area / $core_area}] $projected]
if {$projected > $bar - $margin} {
    error [format "spares: projected final utilisation %.2f%% is within %.1f point of the %.0f%% bar" $projected $margin $bar]
}

# INSERTION
# Each group stands in one row from its point eastward, and detailed placement legalises it. Inputs go to the
# group's tie cells and outputs stay open. The flop is the logic's own mux-scan kind with its scan enable and
# scan input tied low like its data, so that a register made from it joins a chain by metal alone. Spare flops
# stay free of dont_touch, which stops the clock tree builder (ODB-0370), and their clock pins are tied low.
set row_height [[$db findMaster INVx1_ASAP7_75t_L] getHeight]
set placed {}
foreach point $points {
    lassign $point column row x y
    set prefix [format "spare_%d_%d" $column $row]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {$x - round(2.0 * $dbu)}]
    set orient R0
    foreach site_row [$block getRows] {
        if {[lindex [$site_row getOrigin] 1] == $y} { set orient [$site_row getOrient] }
    }

    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    foreach {kind name} [concat {tie_hi TIEHIx1_ASAP7_75t_L tie_lo TIELOx1_ASAP7_75t_L} $spare_kinds] {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            switch -- [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect [$block findNet VDD] }
                GROUND { $iterm connect [$block findNet VSS] }
                default {
                    if {$kind eq "tie_hi" && [$iterm isOutputSignal]} {
                        $iterm connect $high
                    } elseif {$kind eq "tie_lo" && [$iterm isOutputSignal]} {
                        $iterm connect $low
                    } elseif {[$iterm isInputSignal]} {
                        if {$kind eq "nand"} { $iterm connect $high } else { $iterm connect $low }
                    }
                }
            }
        }
        lappend cells $inst
        if {$kind ne "flop"} { lappend placed ${prefix}_$kind }
    }
    foreach inst $cells { puts "spares: [$inst getName] [[$inst getMaster] getName]" }
}
set_dont_touch [get_cells $placed]
set_dont_touch [get_nets spare_*]

# FENCED REGIONS
# A spare whose site lies inside a region's box joins that region's group, or the legaliser moves it out.
foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex $groups 0] addInst $inst
                puts "spares: [$inst getName] joins region [$region getName]"
                break
            }
        }
    }
}

set count 0
foreach inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { incr count } }
puts "spares: $count spare cells placed in [llength $points] groups"
