set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# FIND THE MEMORIES
set lane_live {}
set lane_ckpt {}
set align {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            if {![regexp {lane\D*(\d+)} $name -> lane]} { error "macros: no lane number in $name" }
            if {[regexp -nocase {ckpt|checkpoint} $name]} { dict lappend lane_ckpt $lane $inst } else { dict lappend lane_live $lane $inst }
        }
        fakeram7_256x32 { lappend align $inst }
    }
}
set lanes [lsort -integer [dict keys $lane_live]]
foreach lane $lanes {
    if {[llength [dict get $lane_live $lane]] != 1 || ![dict exists $lane_ckpt $lane] || [llength [dict get $lane_ckpt $lane]] != 1} {
        error "macros: lane $lane needs exactly one live and one checkpoint memory"
    }
}
if {[llength $align] != 2} { error "macros: expected two alignment memories, found [llength $align]" }
set align [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $align]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value step} { return [expr {$step * floor($value / $step + 1e-9)}] }

# The memories' M4 pins sit 108 nm above their lower edge, so a memory whose lower edge is on the 48 nm grid
# has its pins on the M4 tracks (offset 12 nm). Off the tracks the router finds no access point for any pin.
# Snapping down to that grid leaves at most 47 nm between a memory and the core edge, where no row fits.
set pin_grid 0.048

# ALIGNMENT MEMORIES
# Stacked on the west edge from the north corner, mirrored so that their pins face the basis generator.
# Their height is a whole number of pin grid steps, so the lower one stays on the grid too.
# A 0.96 um gap between them keeps the router's M4 wire to the upper memory's lowest pin clear of the lower memory.
set align_gap 0.96
set ram_width [um [[[lindex $align 0] getMaster] getWidth]]
set ram_height [um [[[lindex $align 0] getMaster] getHeight]]
if {[llength $align] * ($ram_height + $align_gap) > $core_top - $core_bottom} {
    error [format "macros: the alignment memories need %.2f um of core height, the core has %.2f um" \
        [expr {[llength $align] * ($ram_height + $align_gap)}] [expr {$core_top - $core_bottom}]]
}
set y [expr {[snap [expr {$core_top - $ram_height}] $pin_grid] + $ram_height + $align_gap}]
foreach inst $align {
    set y [expr {$y - $ram_height - $align_gap}]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    puts [format "macros: %-40s MY at (%.3f, %.3f)" [$inst getName] $core_left $y]
}
set align_right [expr {$core_left + $ram_width}]
set align_bottom $y

# LANE MEMORIES
# Each lane is checkpoint (mirrored, pins east), channel, live (pins west), so both pin edges face the lane's own channel.
# The live memory of one lane abuts the checkpoint memory of the next, back to back.
set lane_row_bottom $core_top
if {[llength $lanes] == 0} {
    puts "macros: the netlist has no lane memories, so the north row stays empty"
} else {
    set rf_width [um [[[dict get $lane_live [lindex $lanes 0]] getMaster] getWidth]]
    set rf_height [um [[[dict get $lane_live [lindex $lanes 0]] getMaster] getHeight]]
    set room [expr {$core_right - $align_right}]
    # The channel takes what the row leaves, from 16 um (14 um of rows after the two 1 um halos, below which rows get no taps) to 20 um.
    set channel [expr {min(20.0, ($room - 4.0) / [llength $lanes] - 2 * $rf_width)}]
    set channel [snap $channel 0.054]
    if {$channel < 16.0} {
        error [format "macros: %.2f um east of the alignment memories leaves a channel of %.2f um, under 16 um" $room $channel]
    }
    set lane_pitch [expr {2 * $rf_width + $channel}]
    set row_width [expr {[llength $lanes] * $lane_pitch}]
    # Centred east of the alignment column, so the scalar unit under the middle lanes sits near the core centre.
    set row_left [snap [expr {$align_right + ($room - $row_width) / 2}] 0.054]
    set y [snap [expr {$core_top - $rf_height}] $pin_grid]
    foreach lane $lanes {
        set x [expr {$row_left + $lane * $lane_pitch}]
        set ckpt [dict get $lane_ckpt $lane]
        set live [dict get $lane_live $lane]
        place_macro -macro_name [$ckpt getName] -location [list $x $y] -orientation MY -exact
        place_macro -macro_name [$live getName] -location [list [expr {$x + $rf_width + $channel}] $y] -orientation R0 -exact
        puts [format "macros: lane %d checkpoint %s MY at %.3f, live %s R0 at %.3f, channel %.2f um" \
            $lane [$ckpt getName] $x [$live getName] [expr {$x + $rf_width + $channel}] $channel]
    }
    set lane_row_left $row_left
    set lane_row_right [expr {$row_left + $row_width}]
    set lane_row_bottom $y
}

foreach inst [concat $align [dict values $lane_live] [dict values $lane_ckpt]] { $inst setPlacementStatus FIRM }
