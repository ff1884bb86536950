# Usage: PIMC_SPARE_DB=STAGE.odb PIMC_SPARE_LIST=STAGE.txt, run as a script of the layout tool (see tools/README.rst)
read_db $::env(PIMC_SPARE_DB)
set block [ord::get_db_block]

set out [open $::env(PIMC_SPARE_LIST) w]
set count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set touch [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    puts $out "[$inst getName] [[$inst getMaster] getName] $touch [$inst getPlacementStatus] [join [lsort $pins] ,]"
    incr count
}
close $out
puts "spare_count: $count spare cells in $::env(PIMC_SPARE_DB)"
