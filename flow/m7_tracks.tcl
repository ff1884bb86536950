# M7 RESERVATION
# Every third M7 track from the die origin (x = 16 nm + k * 192 nm) is kept for the top level's buses.
# The router gets the two tracks between them as two patterns of pitch 192 nm.
set m7 [[ord::get_db_tech] findLayer M7]
set old_grid [$block findTrackGrid $m7]
if {$old_grid ne "NULL"} { odb::dbTrackGrid_destroy $old_grid }
set m7_grid [odb::dbTrackGrid_create $block $m7]

set die [$block getDieArea]
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_first [expr {round(0.016 * $dbu)}]
set group_pitch [expr {3 * $m7_pitch}]
set group_count [expr {([$die xMax] - $m7_first) / $group_pitch}]
foreach shift {1 2} {
    $m7_grid addGridPatternX [expr {$m7_first + $shift * $m7_pitch}] $group_count $group_pitch
}
$m7_grid addGridPatternY $m7_first [expr {([$die yMax] - $m7_first) / $m7_pitch}] $m7_pitch
puts "m7_tracks: reserved M7 tracks at x = [expr {$m7_first / double($dbu)}] + k * [expr {$group_pitch / double($dbu)}] um, $group_count groups"
