# CLOCK DOMAIN OF EACH FLOP
# Walk back from the clock pin through buffers, clock gates and the clock muxes to a clock port.
proc clock_roots {net} {
    global root_cache
    if {[info exists root_cache($net)]} { return $root_cache($net) }
    set root_cache($net) {}
    set roots {}
    foreach bterm [$net getBTerms] { lappend roots [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            set upstream [$input getNet]
            if {$upstream ne "NULL"} { lappend roots {*}[clock_roots $upstream] }
        }
    }
    set root_cache($net) [lsort -unique $roots]
    return $root_cache($net)
}

# SYNCHRONISER FIRST STAGES
# A flop whose data comes straight from a flop of the other domain is a first stage, and no chain may end on one.
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[info exists domain($driver)] && $domain($driver) ne $domain($inst)} { return 1 }
    }
    return 0
}
