set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density $::env(PLACE_DENSITY)
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Tree, repair and hold cells took the block from 13,296 um2 after the scan swap to 14,120 um2 in the final
# layout of release 1.1 (run signoff-6), so every box holds its unit's cells with that share on top.
set share 1.062

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Free site area in dbu2 inside a box, from the rows, so macros, halos and dropped row pieces count as full.
proc free_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    return $area
}

proc snap_down {value origin step} { return [expr {$origin + $step * int(floor(double($value - $origin) / $step))}] }

# UNITS
# Members are found by hierarchical name. The lane's own clock gate goes with its lane and the scalar unit's
# gates with the scalar unit.
set units [dict create]
set lane_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_engine\.g_lane(?:_gate)?\[(\d+)\]\.} $name -> lane]} {
        set unit lane_$lane
        set lane_count [expr {max($lane_count, $lane + 1)}]
    } elseif {[regexp {^u_engine\.u_scalar(?:_gate)?\.} $name]} {
        set unit scalar
    } elseif {[string match u_engine.u_regressor.* $name]} {
        set unit regressor
    } else {
        continue
    }
    dict lappend units $unit $inst
}
set need [dict create]
dict for {unit members} $units {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    dict set need $unit [expr {$area * $share / $density}]
}

# LANE MEMORIES
set lane_macros [dict create]
set align_right $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_engine\.g_lane\[(\d+)\]\.} $name -> lane]} {
        dict lappend lane_macros $lane [$inst getBBox]
    } else {
        set align_right [expr {max($align_right, [[$inst getBBox] xMax])}]
    }
}
if {$lane_count == 0 || [dict size $lane_macros] != $lane_count} {
    error "regions: found $lane_count lanes and memories of [dict size $lane_macros]"
}

# LANE BAND
# The lanes share a band across the core east of the alignment memories. At the height of the memory row
# each lane owns the columns from its checkpoint memory to its live memory, split where one lane's live memory
# abuts the next lane's checkpoint memory, and lanes 0 and the last take the strips at the row's ends. Below
# the row a common depth is shared out across the band, from the west, in proportion to what each lane still
# needs.
set halo [expr {round(1.0 * $dbu)}]
set band_left [snap_down [expr {$align_right + $halo + $site_width - 1}] $core_left $site_width]
set row_bottom $core_top
set columns {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set left $band_left
    set right $core_right
    set boxes [dict get $lane_macros $lane]
    foreach box $boxes { set row_bottom [expr {min($row_bottom, [$box yMin])}] }
    if {$lane > 0} { set left [lindex $columns end] }
    if {$lane < $lane_count - 1} {
        set right 0
        foreach box $boxes { set right [expr {max($right, [$box xMax])}] }
    }
    lappend columns $left $right
}
set macro_level [snap_down [expr {$row_bottom - $halo}] $core_bottom $row_height]
set lane_needs 0.0
set below {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set left [lindex $columns [expr {2 * $lane}]]
    set right [lindex $columns [expr {2 * $lane + 1}]]
    set rest [expr {[dict get $need lane_$lane] - [free_area $left $macro_level $right $core_top]}]
    if {$rest <= 0} { error "regions: lane $lane fits beside its memories alone, which this floorplan does not expect" }
    lappend below $rest
    set lane_needs [expr {$lane_needs + $rest}]
}
# The split steps by sites, so the last lane may come out short: the band then grows by a row.
set band_bottom $macro_level
while {1} {
    if {[free_area $band_left $band_bottom $core_right $macro_level] >= $lane_needs} {
        set lanes_below {}
        set x $band_left
        for {set lane 0} {$lane < $lane_count} {incr lane} {
            set left $x
            if {$lane == $lane_count - 1} {
                set x $core_right
            } else {
                while {[free_area $left $band_bottom $x $macro_level] < [lindex $below $lane]} { set x [expr {$x + $site_width}] }
            }
            lappend lanes_below [list $left $band_bottom $x $macro_level]
        }
        if {[free_area {*}[lindex $lanes_below end]] >= [lindex $below end]} break
    }
    set band_bottom [expr {$band_bottom - $row_height}]
    if {$band_bottom <= $core_bottom} { error "regions: the lanes do not fit in the core at density $density" }
}
set regions [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    dict set regions lane_$lane [list \
        [list [lindex $columns [expr {2 * $lane}]] $macro_level [lindex $columns [expr {2 * $lane + 1}]] $core_top] \
        [lindex $lanes_below $lane]]
}

# REGRESSOR BAND
# The broadcast to every lane runs down from a band under the whole lane band.
set regressor_top $band_bottom
set regressor_bottom $regressor_top
while {[free_area $band_left $regressor_bottom $core_right $regressor_top] < [dict get $need regressor]} {
    set regressor_bottom [expr {$regressor_bottom - $row_height}]
}
dict set regions regressor [list [list $band_left $regressor_bottom $core_right $regressor_top]]

# SOUTH BAND
# Control, the ring and the top levels stay free but need a band along the south edge in front of the ring
# pins, under the scalar unit.
set south_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_engine\.u_sequencer|u_sample_ctrl|u_monitor|u_rescue|u_ring_node|u_ring_cdc|u_regfile|u_mbist|u_core_reset|u_ring_reset)\.} $name]
        || ([string match u_engine.* $name] && ![regexp {^u_engine\.(g_lane|u_scalar|u_regressor)} $name])
        || ![string match *.* $name]} {
        set south_area [expr {$south_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set south_top $core_bottom
while {[free_area $core_left $core_bottom $core_right $south_top] < $south_area * $share / $density} {
    set south_top [expr {$south_top + $row_height}]
}

# SCALAR UNIT
# One piece between the regressor band and the south band, centred on the lane band so that the gather from
# every lane is of about equal length. Its width follows from its area.
set scalar_top $regressor_bottom
set width [expr {[dict get $need scalar] / double($scalar_top - $south_top)}]
while {1} {
    set width [snap_down [expr {round($width)}] 0 $site_width]
    set middle [expr {($band_left + $core_right) / 2}]
    set left [snap_down [expr {max($band_left, min($core_right - $width, $middle - $width / 2))}] $core_left $site_width]
    set right [expr {$left + $width}]
    if {[free_area $left $south_top $right $scalar_top] >= [dict get $need scalar]} break
    set width [expr {$width + $site_width}]
    if {$width > $core_right - $band_left} { error "regions: the scalar unit does not fit between the regressor and south bands at density $density" }
}
dict set regions scalar [list [list $left $south_top $right $scalar_top]]
puts [format "regions: south band %.3f um deep, scalar unit %.3f um wide" [um [expr {$south_top - $core_bottom}]] [um $width]]

# FENCES
# Each region is a fence: its members stay inside and every other cell stays out.
puts [format "regions: %-10s %7s %10s %10s %10s %6s" unit cells "area" "with share" "box free" fill]
set fenced 0.0
set boxes_free 0.0
dict for {unit boxes} $regions {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    set free 0.0
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        set free [expr {$free + [free_area {*}$box]}]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $units $unit] { $group addInst $inst }
    set area [expr {[dict get $need $unit] * $density / $share}]
    set fill [expr {$area * $share / $free}]
    puts [format "regions: %-10s %7d %10.1f %10.1f %10.1f %6.3f" $unit [llength [dict get $units $unit]] \
        [expr {$area / $dbu / $dbu}] [expr {$area * $share / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $fill]
    foreach box $boxes { puts [format "regions: %-10s box %.3f %.3f %.3f %.3f" $unit {*}[lmap value $box {um $value}]] }
    if {$fill > $density + 1e-6} { error [format "regions: %s fills its box to %.3f, above the placement density %.2f" $unit $fill $density] }
    set fenced [expr {$fenced + $area}]
    set boxes_free [expr {$boxes_free + $free}]
}

# UNITS LEFT FREE
set free_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getGroup] ne "NULL"} continue
    set free_cells [expr {$free_cells + double([$master getWidth]) * [$master getHeight]}]
}
set outside [expr {[free_area $core_left $core_bottom $core_right $core_top] - $boxes_free}]
set fill [expr {$free_cells * $share / $outside}]
puts [format "regions: outside   %10.1f um2 of cells, %.1f with share, in %.1f um2, fill %.3f" \
    [expr {$free_cells / $dbu / $dbu}] [expr {$free_cells * $share / $dbu / $dbu}] [expr {$outside / $dbu / $dbu}] $fill]
if {$fill > $density + 1e-6} { error [format "regions: the cells outside the regions fill the rest to %.3f, above %.2f" $fill $density] }
