# Usage: STAND_IN_DB=final.odb STAND_IN_CHAINS=scan_chains.txt STAND_IN_TOP=LAYER STAND_IN_OUT=DIR, run as a script
#        of the layout tool
# Only connections change: new nets have no wires and old wires stay, so the result serves the connectivity
# checks and nothing that reads routing or timing until its changed nets are routed as an ECO's.
source [file join [file dirname [info script]] .. flow scan_lib.tcl]
read_db $::env(STAND_IN_DB)
set block [ord::get_db_block]
set out $::env(STAND_IN_OUT)
set most_loads 64

proc net_of {inst pin} { return [[$inst findITerm $pin] getNet] }
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}
proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

# A net that the stand-in taps must have no wire above STAND_IN_TOP, the top layer of an ECO's routing, so that
# routing it anew leaves the frozen layers as they were.
set top_level [[[ord::get_db_tech] findLayer $::env(STAND_IN_TOP)] getRoutingLevel]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc above_top {net} {
    global path path_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set walk [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $walk $wire
    set above 0
    while {!$above && [odb::dbWirePathItr_getNextPath $walk $path]} {
        while {[odb::dbWirePathItr_getNextShape $walk $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $::top_level} {
                set above 1
                break
            }
        }
    }
    odb::delete_dbWirePathItr $walk
    return $above
}

# Every net whose pins change is written to eco_nets.txt for the routing of an ECO's nets.
set changed [dict create]
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::changed [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
}
proc new_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }

# SCAN INPUTS REACHED
# The SI pins that a net reaches through buffers and inverters, as the chain follows them.
proc scan_reach {net} {
    set reached {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend reached $inst
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend reached {*}[scan_reach [$output getNet]] }
            }
        }
    }
    return $reached
}

# CHAINS
set chains {}
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {[llength [set next [scan_reach $net]]] == 1} {
        set flop [lindex $next 0]
        if {$flop in $members} break
        lappend members $flop
        set net [net_of $flop QN]
    }
    lappend chains $members
}
flop_domains $block

# REGISTERS
# Two spare flops take over two neighbouring registers of one core chain, the first in phase true and the second
# in phase inverted, and are stitched between them. Both registers are of the core domain and no synchroniser's
# first stage, and the first does not feed the second one's D. The first one's QN drives the second one's SI
# directly, and each QN drives one SI and logic besides, and no buffer or inverter. The pair nearest two spare
# groups is taken, each register with the flop of its own group, among those whose tapped nets stay below the
# top layer.
proc register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [expr {[regexp {^(.+)\$_\w+$} $name -> register] ? $register : ""}]
}
proc logic_loads {inst} {
    set loads {}
    foreach iterm [loads_of [net_of $inst QN]] {
        if {[[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    return $loads
}
proc fits {inst} {
    set scan_inputs 0
    foreach iterm [loads_of [net_of $inst QN]] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            incr scan_inputs
        } elseif {[is_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return [expr {$scan_inputs == 1 && [llength [logic_loads $inst]] > 0 && [register_name $inst] ne ""}]
}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_flop$} [$inst getName]]} { lappend spare_flops $inst }
}
proc nearest_spare {inst skip} {
    set best ""
    foreach spare $::spare_flops {
        if {$spare eq $skip} continue
        if {$best eq "" || [distance $inst $spare] < [distance $inst $best]} { set best $spare }
    }
    return $best
}
set candidates {}
foreach members $chains {
    for {set at 0} {$at + 1 < [llength $members]} {incr at} {
        lassign [lrange $members $at [expr {$at + 1}]] first second
        if {![fits $first] || ![fits $second]} continue
        set pins [lmap iterm [loads_of [net_of $first QN]] { list [$iterm getInst] [[$iterm getMTerm] getName] }]
        if {[list $second SI] ni $pins || [list $second D] in $pins} continue
        if {![info exists domain($first)] || ![info exists domain($second)]} continue
        if {$domain($first) ne "core" || $domain($second) ne "core"} continue
        if {[first_stage $first] || [first_stage $second]} continue
        set spare_first [nearest_spare $first ""]
        set spare_second [nearest_spare $second $spare_first]
        set cost [expr {[distance $first $spare_first] + [distance $second $spare_second]}]
        lappend candidates [list $cost $first $second $spare_first $spare_second [lsearch $chains $members] $at]
    }
}
set best ""
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost first second
    set tapped [lmap pin {QN D CLK} { net_of $first $pin }]
    lappend tapped {*}[lmap pin {QN D CLK} { net_of $second $pin }]
    set clear 1
    foreach net $tapped { if {[above_top $net]} { set clear 0 } }
    if {$clear} {
        set best $candidate
        break
    }
}
if {$best eq ""} { error "stand_in: no pair of register flops fit on a core chain below $::env(STAND_IN_TOP)" }
lassign $best cost true_flop inverted_flop true_spare inverted_spare chain at
set group [regsub {_flop$} [$inverted_spare getName] ""]
set next_inverter [$block findInst ${group}_inv_a]
set output_inverter [$block findInst ${group}_inv_b]
set used [list $true_spare $inverted_spare $next_inverter $output_inverter]

# SCAN ENABLE
# Each spare flop takes the scan enable net of its register, or the nearest net of the enable tree with room and
# below the top layer, as the floorplan check allows 64 loads a net.
proc enable_nets {net} {
    set nets [list $net]
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets {*}[enable_nets [$output getNet]] }
        }
    }
    return $nets
}
proc enable_net {flop spare} {
    set own [net_of $flop SE]
    if {[llength [loads_of $own]] < $::most_loads && ![above_top $own]} { return $own }
    set best ""
    foreach net [enable_nets [[[ord::get_db_block] findBTerm scan_en] getNet]] {
        if {[llength [loads_of $net]] >= $::most_loads || [above_top $net]} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        if {$best eq "" || [distance $driver $spare] < $nearest} {
            set best $net
            set nearest [distance $driver $spare]
        }
    }
    if {$best eq ""} { error "stand_in: no net of scan_en with room for a load" }
    return $best
}

# EDIT
# The spares' dont_touch and that of their tie nets is lifted for the edit and given back after it.
set touched {}
foreach inst $used {
    if {[$inst isDoNotTouch]} { lappend touched $inst }
    $inst setDoNotTouch 0
}
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
        lappend tie_nets $net
        $net setDoNotTouch 0
    }
}
set chain_net [net_of $true_flop QN]
set true_loads [logic_loads $true_flop]
set inverted_loads [logic_loads $inverted_flop]

# The first spare holds the first register as its flop did, and its QN serves the register's loads.
set true_q [new_net stand_in_true_q]
hook $true_spare D [net_of $true_flop D]
hook $true_spare CLK [net_of $true_flop CLK]
hook $true_spare SE [enable_net $true_flop $true_spare]
hook $true_spare SI $chain_net
hook $true_spare QN $true_q
foreach iterm $true_loads { hook [$iterm getInst] [[$iterm getMTerm] getName] $true_q }

# The second spare holds the complement of the second register, so its QN is the register itself, and an
# inverter gives the register's loads the complement that its flop gave them.
set next_n [new_net stand_in_inverted_next_n]
hook $next_inverter A [net_of $inverted_flop D]
hook $next_inverter Y $next_n
set inverted_q [new_net stand_in_inverted_q]
set inverted_q_n [new_net stand_in_inverted_q_n]
hook $inverted_spare D $next_n
hook $inverted_spare CLK [net_of $inverted_flop CLK]
hook $inverted_spare SE [enable_net $inverted_flop $inverted_spare]
hook $inverted_spare SI $true_q
hook $inverted_spare QN $inverted_q
hook $output_inverter A $inverted_q
hook $output_inverter Y $inverted_q_n
foreach iterm $inverted_loads { hook [$iterm getInst] [[$iterm getMTerm] getName] $inverted_q_n }

# The second register's flop follows the spares on the chain.
hook $inverted_flop SI $inverted_q

# The registers' own flops stay on the chain under other names, so that the proof pairs each register with its
# spare flop.
set true_register [register_name $true_flop]
set inverted_register [register_name $inverted_flop]
foreach inst [list $true_flop $inverted_flop] { $inst rename "[$inst getName]_scan_only" }
foreach inst $touched { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# RECORDS
# The chain record gives the chain two flops more.
set record [open $::env(STAND_IN_CHAINS)]
set lines [split [string trimright [read $record] "\n"] "\n"]
close $record
set record [open $out/scan_chains.txt w]
puts $record [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    if {[regexp {^(\d+) (\S+) (\d+)( .*)?$} $line -> index kind length rest] && $index == $chain} {
        set line "$index $kind [expr {$length + 2}]$rest"
    }
    puts $record $line
}
close $record

set table [open $out/spares_used.csv w]
puts $table "name,master,implements,phase"
foreach {inst implements phase} [list $true_spare $true_register true $inverted_spare $inverted_register inverted \
        $next_inverter "next value complement of $inverted_register" - $output_inverter "output of $inverted_register" -] {
    puts $table "[$inst getName],[[$inst getMaster] getName],\"$implements\",$phase"
}
close $table

set nets [open $out/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $nets $name }
close $nets
puts "stand_in: $true_register on [$true_spare getName] (true) and $inverted_register on [$inverted_spare getName]\
(inverted) at [expr {$at + 1}] and [expr {$at + 2}] of chain $chain, [llength $used] spares used, [dict size $changed] nets changed"

write_db $out/final.odb
write_def $out/final.def
