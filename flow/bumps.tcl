# BUMP SITES
# Bumps sit at (25 + 50 i, 25 + 50 j) um from the die's lower-left corner, VDD in even columns and VSS in odd ones.
# A site is kept only if its whole 20 um pad lies on the die.
set bump_pitch 50.0
set bump_first 25.0
set bump_size 20.0

proc bump_sites {die_width die_height} {
    global bump_pitch bump_first bump_size
    set sites {}
    for {set column 0} {$bump_first + $column * $bump_pitch + $bump_size / 2 <= $die_width} {incr column} {
        set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
        for {set row 0} {$bump_first + $row * $bump_pitch + $bump_size / 2 <= $die_height} {incr row} {
            lappend sites [list ${net}_C${column}R${row} $net \
                [expr {$bump_first + $column * $bump_pitch}] [expr {$bump_first + $row * $bump_pitch}]]
        }
    }
    return $sites
}
