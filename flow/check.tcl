# Usage: PIMC_DEF=LAYOUT.def [PIMC_USED_SPARES=TABLE.csv] openroad -exit flow/check.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(PIMC_DEF)
source [file dirname [info script]]/scan_lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A miss listed in signoff/pending under its key is printed as open and does not fail the check.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    foreach line [split [read [open $pending_file]] "\n"] {
        if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} { lappend pending $key }
    }
}
set failures 0
proc verdict {ok text {key ""}} {
    global failures pending
    if {$ok} {
        puts "check: ok    $text"
    } elseif {$key ne "" && $key in $pending} {
        puts "check: open  $text (pending as $key)"
    } else {
        puts "check: FAIL  $text"
        incr failures
    }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# OUTLINE AND UTILISATION
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
verdict [expr {abs($die_aspect - 1.4) < 0.001}] [format "die %.3f x %.3f um, width to height %.4f (1.4)" \
    $die_width $die_height $die_aspect]
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
verdict [expr {abs($aspect - 1.4) < 0.01}] [format "core %.2f x %.2f um, width to height %.3f (1.4)" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
verdict [expr {$utilisation >= 54.0 && $utilisation <= 70.0}] [format "utilisation %.1f%% (54%% at the floorplan, at most 70%% placed)" $utilisation]

# SIZE AND THRESHOLD MIX
set cells 0
set slvt 0
set spares 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[string match spare_* [$inst getName]]} { incr spares }
}
puts "check:       $spares spare cells among the placed cells"
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d placed cells (at most 25%%)" $share $cells]
verdict [expr {$cells <= 100000}] [format "%d placed cells, no fill or taps (ceiling 100000, planned 50000)" $cells] placed_size

# MACROS
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {$inside && $fixed}] "[$inst getName] inside the core and fixed ([$inst getPlacementStatus])"
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
        set o [$other getBBox]
        set overlap [expr {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]}]
        if {$overlap} { verdict 0 "[$inst getName] overlaps [$other getName]" }
    }
}
set lanes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set on_grid [expr {([$box yMin] % round(0.048 * $dbu)) == 0}]
        verdict [expr {[$box xMin] == [$core xMin] && $on_grid && [$inst getOrient] eq "MY"}] \
            "alignment memory $name on the west core edge with its pins on the M4 tracks, pins east ([$inst getOrient])"
        continue
    }
    regexp {lane\D*(\d+)} $name -> lane
    set role [expr {[regexp -nocase {ckpt|checkpoint} $name] ? "checkpoint" : "live"}]
    set orient [expr {$role eq "checkpoint" ? "MY" : "R0"}]
    set gap [expr {[$core yMax] - [$box yMax]}]
    set on_grid [expr {([$box yMin] % round(0.048 * $dbu)) == 0}]
    verdict [expr {$gap >= 0 && $gap < round(0.048 * $dbu) && $on_grid && [$inst getOrient] eq $orient}] \
        "lane $lane $role memory on the north core edge ([um $gap] um below it) with its pins on the M4 tracks, $orient ([$inst getOrient])"
    dict set lanes $lane $role $box
}
set previous_right -1
foreach lane [lsort -integer [dict keys $lanes]] {
    set ckpt [dict get $lanes $lane checkpoint]
    set live [dict get $lanes $lane live]
    set channel [um [expr {[$live xMin] - [$ckpt xMax]}]]
    verdict [expr {$channel >= 16.0}] [format "lane %d channel %.2f um between its pin edges (16 um: 14 um of rows and two halos)" $lane $channel]
    if {$previous_right >= 0} { verdict [expr {[$ckpt xMin] >= $previous_right}] "lane $lane east of lane [expr {$lane - 1}]" }
    set previous_right [$live xMax]
}

# KEEP-OUTS
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$b xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$b xMax] && [$b yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$b yMax]} {
            if {$intruders < 5} { puts "check:       [$inst getName] within 1 um of [$macro getName]" }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside the 1 um macro halos"

# PINS
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set die [$block getDieArea]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    set want [expr {[string match dl* $name] ? "west" : [string match ul_* $name] ? "east" : "south"}]
    set layers [expr {$want eq "south" ? {M5} : {M4 M6}}]
    if {$side ne $want || [$layer getName] ni $layers} {
        verdict 0 "pin $name on the $side edge on [$layer getName], wants $want on $layers"
    }
    dict incr sides $side
}
verdict 1 "pins by edge: $sides"

# Interfaces in data-flow order along their edges
proc centre_of {pattern axis} {
    set sum 0.0
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set sum [expr {$sum + ($axis eq "x" ? [$box xCenter] : [$box yCenter])}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}
verdict [expr {[centre_of dl0_* y] > [centre_of dl1_* y]}] "downlink carrier 0 above carrier 1 on the west edge"
verdict [expr {[centre_of ul_in_* y] > [centre_of ul_out_* y]}] "uplink input above uplink output on the east edge"
set south {scan_in* clk_core ring_* clk_ring scan_out*}
set positions [lmap pattern $south { centre_of $pattern x }]
verdict [expr {$positions eq [lsort -real $positions]}] "south edge from west to east: $south"

# SUPPLY PINS
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set pins [expr {$bterm eq "NULL" ? 0 : [llength [$bterm getBPins]]}]
    verdict [expr {$pins > 0}] "$net_name has $pins bump pins on M9"
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {$floating < 5} { puts "check:       [$inst getName]/[[$iterm getMTerm] getName] not on $want" }
            incr floating
        }
    }
}
verdict [expr {$floating == 0}] "$floating supply pins of cells off their net"

# ROUTING LAYERS
set wrong 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { incr wrong }
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M7" && [$box getDX] != round(0.032 * $dbu)} { incr wrong }
        }
    }
}
verdict [expr {$wrong == 0}] "supply metal only on VDD and VSS, M7 straps single-track ($wrong exceptions)"
set layer_settings {}
foreach script [glob [file dirname [info script]]/*.tcl] {
    set text [read [open $script]]
    foreach {match top} [regexp -all -inline {set_routing_layers -signal M\d+-(M\d+)} $text] { lappend layer_settings $top }
}
verdict [expr {[llength $layer_settings] > 0 && [lsort -unique $layer_settings] eq "M7"}] \
    "signal routing layers of the flow end at [lsort -unique $layer_settings] (M7)"

# USED SPARES
# PIMC_USED_SPARES names an ECO's table of the spares it used (name,master,implements,phase). A listed spare is
# logic, and a listed flop is a flop of the logic, chained through its own SI and SE like any scan flop. Every
# spare_* cell that the table does not list is a spare, and without the table all of them are.
set used [dict create]
if {[info exists ::env(PIMC_USED_SPARES)] && $::env(PIMC_USED_SPARES) ne ""} {
    set table $::env(PIMC_USED_SPARES)
    if {[catch {open $table} channel]} {
        verdict 0 "table of used spares $table cannot be read"
    } else {
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        set wrong 0
        if {[lindex $lines 0] ne "name,master,implements,phase"} {
            puts "check:       $table begins '[lindex $lines 0]', not name,master,implements,phase"
            incr wrong
        }
        package require csv
        foreach line [lrange $lines 1 end] {
            set fields [expr {[csv::iscomplete $line] ? [csv::split $line] : {}}]
            lassign $fields name master implements phase
            set inst [$block findInst $name]
            set flop [regexp {^(SDF|DFF)} $master]
            if {[llength $fields] != 4 || ![regexp {^spare_\d+_\d+_\w+$} $name] || $inst eq "NULL"
                || [[$inst getMaster] getName] ne $master || $implements eq ""
                || ($flop && $phase ni {true inverted}) || (!$flop && $phase ne "-") || [dict exists $used $name]} {
                if {$wrong < 5} { puts "check:       table row '$line' is unreadable or unlike the layout" }
                incr wrong
                continue
            }
            dict set used $name [list $implements $phase]
        }
        verdict [expr {$wrong == 0 && [dict size $used] > 0}] \
            "table of used spares: [dict size $used] spares listed, $wrong rows unreadable or unlike the layout"
    }
}
proc listed {inst} { return [dict exists $::used [$inst getName]] }
proc unused_spare {inst} { return [expr {[string match spare_* [$inst getName]] && ![listed $inst]}] }

# Nets of scan_en through buffers (1) and its complement through inverters (0)
proc scan_enable_nets {net polarity} {
    global scan_enable
    if {[info exists scan_enable($net)]} return
    set scan_enable($net) $polarity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set next $polarity
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set next [expr {!$polarity}]
        } else continue
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { scan_enable_nets [$out getNet] $next }
        }
    }
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc scan_enabled {net} { return [expr {$net ne "NULL" && [info exists ::scan_enable($net)] && $::scan_enable($net)}] }

# SCAN CHAINS
# Buffers and inverters that repair puts into a chain are followed like wire. An unused spare flop on a chain
# net is a load like any other, so it breaks the chain there.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[chain_loads [$out getNet]] }
            }
        }
    }
    return $loads
}
proc chain_ports {net} {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ports {*}[chain_ports [$out getNet]] }
            }
        }
    }
    return $ports
}
flop_domains $block
scan_enable_nets [[$block findBTerm scan_en] getNet] 1
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![unused_spare $inst]} { lappend flops $inst }
}
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last {}
    while {1} {
        set next [chain_loads $net]
        if {[llength $next] != 1} break
        set last [lindex $next 0]
        if {[info exists seen($last)]} break
        set seen($last) $chain
        set position($last) [list $chain $length]
        lappend domains [expr {[info exists domain($last)] ? $domain($last) : "unclocked"}]
        incr length
        set net [[$last findITerm QN] getNet]
    }
    set ends [expr {"scan_out\[$chain\]" in [chain_ports $net]}]
    set domains [lsort -unique $domains]
    set first [expr {$last eq "" ? 0 : [sync_first $last]}]
    set complete($chain) [expr {$ends && $length > 0 && [llength $domains] == 1 && !$first}]
    verdict $complete($chain) \
        "chain $chain: $length flops, $domains, ends on scan_out\[$chain\]: $ends, last is a synchroniser first stage: $first"
    incr on_chain $length
}
verdict [expr {$on_chain == [llength $flops]}] [expr {[dict size $used] ?
    "$on_chain of [llength $flops] scan flops, listed spare flops among them, on a chain" :
    "$on_chain of [llength $flops] scan flops on a chain"}]
set groups 0
set broken 0
foreach inst $flops {
    if {![sync_first $inst]} continue
    incr groups
    set group [sync_group $inst]
    for {set k 1} {$k < [llength $group]} {incr k} {
        lassign $position([lindex $group [expr {$k - 1}]]) chain_a at_a
        lassign $position([lindex $group $k]) chain_b at_b
        if {$chain_a != $chain_b || $at_b != $at_a + 1} {
            if {$broken < 5} { puts "check:       synchroniser [$inst getName] is not in chain order at stage $k" }
            incr broken
        }
    }
}
verdict [expr {$broken == 0}] "$groups synchronisers shift stage after stage ($broken out of order)"

# FULL SCAN
# Every flop of the logic, a listed spare flop among them, must be a scan flop on a complete chain with its SE on
# scan_en. Unused spare flops of either kind carry no scan and are counted apart.
set unscanned 0
set spare_flops 0
set listed_scanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN)} $master]} continue
    if {[unused_spare $inst]} {
        incr spare_flops
        continue
    }
    set chained [expr {[info exists position($inst)] && $complete([lindex $position($inst) 0])}]
    set enabled [scan_enabled [pin_net $inst SE]]
    if {[string match SDFH* $master] && $chained && $enabled} {
        if {[listed $inst]} {
            lassign [dict get $used [$inst getName]] register phase
            puts "check:       [$inst getName] ($register, $phase) on chain [lindex $position($inst) 0] at [lindex $position($inst) 1]"
            incr listed_scanned
        }
        continue
    }
    if {![string match SDFH* $master]} {
        set why "it is a $master, which has no scan input"
    } elseif {[info exists position($inst)] && !$chained} {
        set why "its chain [lindex $position($inst) 0] is not complete"
    } elseif {!$chained} {
        set source [driver_of [pin_net $inst SI]]
        set why [expr {$source eq "" ? "its SI has no driver" : [string match TIE* [[$source getMaster] getName]] ?
            "its SI is tied by [$source getName]" : "its SI comes from [$source getName], which no chain reaches"}]
    } else {
        set why "its SE is not on scan_en"
    }
    if {[listed $inst] || $unscanned < 5} {
        puts "check:       [$inst getName][expr {[listed $inst] ? " (listed spare flop)" : ""}] without scan: $why"
    }
    incr unscanned
}
verdict [expr {$unscanned == 0}] [expr {[dict size $used] ?
    "$unscanned flops of the logic left without scan, besides $spare_flops unused spare flops; $listed_scanned listed spare flops scanned" :
    "$unscanned flops of the logic left without scan, besides $spare_flops spare flops"}]

# SCAN ENABLE TREE
proc tree {net depth} {
    global tree_depth tree_fanout tree_leaves
    set tree_depth [expr {max($tree_depth, $depth)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { tree [$out getNet] [expr {$depth + 1}] }
            }
        } else {
            incr tree_leaves
        }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
}
set tree_depth 0
set tree_fanout 0
set tree_leaves 0
tree [[$block findBTerm scan_en] getNet] 0
verdict [expr {$tree_depth >= 2 && $tree_fanout <= 64}] \
    "scan_en reaches $tree_leaves pins over $tree_depth buffer levels, at most $tree_fanout loads a net (64)"

# UNIT REGIONS
# Each lane, the regressor and the scalar unit have a fence, and every cell of the unit by its hierarchical
# name lies inside it. None may lie outside: the fence holds every member, and the tree and repair cells that
# stay outside carry no unit name. The tree stage's copies of the scalar gate for the regressor's window parts
# clock regressor flops alone and belong to the regressor.
set fenced [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_engine\.g_lane(?:_gate)?\[(\d+)\]\.} $name -> lane]} {
        dict lappend fenced lane_$lane $inst
    } elseif {[string match u_engine.u_scalar_gate.u_icg_window* $name]} {
        dict lappend fenced regressor $inst
    } elseif {[regexp {^u_engine\.u_scalar(?:_gate)?\.} $name]} {
        dict lappend fenced scalar $inst
    } elseif {[string match u_engine.u_regressor.* $name]} {
        dict lappend fenced regressor $inst
    }
}
foreach unit [lsort [dict keys $fenced]] {
    set region [$block findRegion $unit]
    if {$region eq "NULL"} {
        verdict 0 "unit $unit has no region"
        continue
    }
    set boxes [$region getBoundaries]
    set outside 0
    foreach inst [dict get $fenced $unit] {
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} { incr outside }
    }
    verdict [expr {$outside == 0 && [$region getRegionType] eq "EXCLUSIVE"}] \
        "unit $unit: $outside of [llength [dict get $fenced $unit]] cells outside its [string tolower [$region getRegionType]] region of [llength $boxes] boxes"
}

if {$failures} {
    puts "check: FAIL ($failures)"
} else {
    puts "check: PASS"
}
