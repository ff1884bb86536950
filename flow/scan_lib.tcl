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

proc is_flop {inst} { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }
proc is_buffer {inst} { return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] }

# Fills domain(inst) with core or ring for every flop of the block.
proc flop_domains {block} {
    global domain
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set roots [clock_roots [$clock getNet]]
        if {"clk_ring" in $roots} {
            set domain($inst) ring
        } elseif {"clk_core" in $roots} {
            set domain($inst) core
        }
    }
}

# SYNCHRONISERS
# A flop whose data cone, up to four gates deep, starts at a flop of the other domain takes a crossing.
proc first_stage {inst} {
    global domain
    if {![info exists domain($inst)]} { return 0 }
    set work [list [list [[$inst findITerm D] getNet] 0]]
    set seen {}
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net gates
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[is_flop $driver]} {
                if {[info exists domain($driver)] && $domain($driver) ne $domain($inst)} { return 1 }
                continue
            }
            set more [expr {[is_buffer $driver] ? $gates : $gates + 1}]
            if {$more > 4} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { lappend work [list [$input getNet] $more] }
            }
        }
    }
    return 0
}

# Flop pins that a net reaches through buffers, inverters and up to two other gates (such as a synchronous reset gate).
proc data_loads {net {gates 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend loads [list $inst [[$iterm getMTerm] getName]]
            continue
        }
        if {![is_buffer $inst] && $gates >= 2} {
            lappend loads [list $inst logic]
            continue
        }
        set more [expr {[is_buffer $inst] ? $gates : $gates + 1}]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[data_loads [$out getNet] $more] }
        }
    }
    return $loads
}

# The stages of a synchroniser from its first stage, where each stage's output reaches the next one's D alone.
proc sync_group {first} {
    global domain
    set group [list $first]
    set current $first
    while {1} {
        set loads [lsearch -all -inline -not -index 1 [data_loads [[$current findITerm QN] getNet]] SI]
        if {[llength $loads] != 1} break
        lassign [lindex $loads 0] next pin
        if {$pin ne "D" || ![info exists domain($next)] || $domain($next) ne $domain($first) || $next in $group} break
        lappend group $next
        set current $next
    }
    return $group
}

# A synchroniser's first stage takes data from the other domain and feeds a later stage of its own.
# Flops that capture held data from the other domain feed logic and are not synchronisers.
proc sync_first {inst} {
    return [expr {[first_stage $inst] && [llength [sync_group $inst]] > 1}]
}

# CLOCK GROUPS
# Keeps the order of the elements but puts those whose first flop shares a clock net together, groups in the
# order of their first element, and returns the flops.
proc clock_grouped {elements} {
    set groups {}
    foreach element $elements {
        dict lappend groups [[[lindex $element 0] findITerm CLK] getNet] $element
    }
    set flops {}
    dict for {net members} $groups {
        foreach element $members { lappend flops {*}$element }
    }
    return $flops
}
