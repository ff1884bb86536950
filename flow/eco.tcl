source [file dirname [info script]]/corners.tcl
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# LEGALISE AND ROUTE AGAIN
# Fillers make room for the larger and the new cells, and the nets of every cell that moved, came in or was
# sized are routed again.
proc route_again {before changed} {
    global out_dir
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    join_region_groups
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] && $name ni $changed} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    set fillers {}
    foreach vt {L SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
}

proc locations {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] [$inst getLocation] }
    return $before
}

# INPUT PORT BUFFERS
# A data input whose first cell stands far from its pin puts the wire between on the chip level's driver, and
# the block's timing model carries that load and the slow edge it gives: in signoff-9 the first buffer of
# ul_in_tvalid stood 67 um from its pin, the port took 10.4 fF, and the SS model's hold constraint at that
# edge read 6.2 ps under the block's own. Each data input whose farthest load lies over 20 um from its pin
# gets a buffer beside the pin, inside the core, which takes all of the port's loads.
set port_reach 20.0
set dbu [$block getDbUnitsPerMicron]
set before [locations]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
        if {$distance > $reach} { set reach $distance }
    }
    if {$reach <= $port_reach * $dbu} continue
    # The clock tree stage keeps every port buffer by dont_touch, also one that repair had placed far away; it
    # is freed for the insertion and held again with the new buffer.
    set held [lmap iterm [$net getITerms] { expr {[[$iterm getInst] isDoNotTouch] ? [get_cells [[$iterm getInst] getName]] : [continue]} }]
    foreach cell $held { unset_dont_touch $cell }
    set x [expr {min(max($px, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($py, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffered
    set buffers [lmap iterm [$net getITerms] { get_cells [[$iterm getInst] getName] }]
    if {[llength $buffers] != 1} { error "eco: input [$bterm getName] has [llength $buffers] loads after buffering" }
    foreach cell [concat $held $buffers] { set_dont_touch $cell }
    incr port_buffers
    puts [format "eco: input %s reached %.1f um from its pin, buffered beside it" [$bterm getName] [expr {$reach / double($dbu)}]]
}
if {$port_buffers > 0} { route_again $before {} }

# CLOCK SLEW AT SS
# The tree is built for 30 ps at the timer's corner, but long trunk nets of the gated trees still come close to
# 60 ps at SS once routed. The driver of every clock net whose slowest load is over the aim is sized up, which
# keeps the branches balanced where a new buffer would delay one of them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_route.spef
read_spef $out_dir/eco_route.spef
set aim 50.0
set dbu [$block getDbUnitsPerMicron]

# A clock gate has no larger size, nor has the clock select (OA222x2), so such a driver whose net stays over the
# aim gets a buffer beside it for the whole net. A buffer of the largest size is split: a copy beside the far half of its loads takes them over. With the
# fenced units of release 1.2 the lane gates' nets reach the memory gates at the north edge, and the basis
# generator's tree spreads along the west and south edges. A driver sized up keeps its wires, so its net is
# timed again in the next round, up to four rounds. A net that got a buffer or lost loads to a copy has no
# extracted wires until it is routed again, and the estimate that stands in for them is far off (a net of
# 51.7 ps read 189.6 ps after two splits in run signoff-8, and a name given twice stopped that run). Such
# nets, the nets behind them and those of the new cells are left alone until the next pass has routed and
# extracted them, and every new name is checked to be unused.
proc unused_name {block name} {
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
    for {set k 2} {1} {incr k} {
        if {[$block findInst $name$k] eq "NULL" && [$block findNet $name$k] eq "NULL"} { return $name$k }
    }
}

# A copy adds a load and, placed among its loads, wire to the net in front of the buffer. Where a buffer drives
# that net, a later pass can size it up, and the copy goes to the middle of the loads it takes over. Where a
# clock gate or the clock select (OA222x2) drives it, which have no larger size, the copy stays beside the
# buffer: placed among its loads, the select's own net reached 114 ps in run eco-5 of release 1.2.
proc buffer_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string match BUF* [[[$iterm getInst] getMaster] getName]] }
    }
    return 0
}

proc mend_clock_slew {aim} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set larger {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set changed {}
    set unsettled [dict create]
    set nets [lmap net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { set net } else continue }]
    for {set round 1} {$round <= 4} {incr round} {
        set count 0
        foreach net $nets {
            if {[dict exists $unsettled [$net getName]]} continue
            set sta_net [get_nets -quiet [$net getName]]
            if {$sta_net eq ""} continue
            set worst 0.0
            set loads [get_pins -quiet -of_objects $sta_net -filter "direction==input"]
            foreach pin $loads {
                set slew [get_property $pin slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            set outputs [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
            if {$worst <= $aim || [llength $outputs] != 1} continue
            set driver [$block findInst [get_full_name [get_cells -of_objects [lindex $outputs 0]]]]
            if {$driver eq "NULL"} { error "eco: no driver found for clock net [$net getName]" }
            # A driver whose input net is left for the next pass gets an estimated input slew: so does its net.
            set upstream 0
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL" && [dict exists $unsettled [$input getName]]} { set upstream 1 }
            }
            if {$upstream} {
                dict set unsettled [$net getName] 1
                continue
            }
            set master [[$driver getMaster] getName]
            set step [lsearch -exact $larger $master]
            incr count
            if {[string match ICG* $master] || [string match OA222* $master]} {
                set box [$driver getBBox]
                set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
                set buffer_net [unused_name $block gate_slew_buffered]
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location $location \
                    -buffer_name [unused_name $block gate_slew_buffer] -net_name $buffer_net
                dict set unsettled [$net getName] 1
                puts [format "eco: %s %.1f ps at SS behind %s, buffered" [$net getName] $worst [$driver getName]]
            } elseif {$step == [llength $larger] - 1 && [llength $loads] >= 2} {
                set iterms [lmap pin $loads {
                    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$load eq "NULL"} { error "eco: no cell found for load [get_full_name $pin]" }
                    $load findITerm [lindex [split [get_full_name $pin] /] end]
                }]
                set box [$driver getBBox]
                set far [lsort -real -decreasing -index 0 [lmap iterm $iterms {
                    set load [[$iterm getInst] getBBox]
                    list [expr {abs([$load xMin] - [$box xMin]) + abs([$load yMin] - [$box yMin])}] $iterm
                }]]
                set moved [lmap entry [lrange $far 0 [expr {[llength $far] / 2 - 1}]] { lindex $entry 1 }]
                set name [unused_name $block [$driver getName]_far]
                set copy [odb::dbInst_create $block [$driver getMaster] $name]
                [$copy findITerm A] connect [[$driver findITerm A] getNet]
                set copy_net [odb::dbNet_create $block [unused_name $block ${name}_net]]
                $copy_net setSigType CLOCK
                [$copy findITerm Y] connect $copy_net
                set x 0
                set y 0
                foreach iterm $moved {
                    set load [[$iterm getInst] getBBox]
                    incr x [$load xMin]
                    incr y [$load yMin]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                if {[buffer_driven [[$driver findITerm A] getNet]]} {
                    $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
                } else {
                    $copy setLocation [$box xMin] [$box yMin]
                }
                $copy setPlacementStatus PLACED
                # The input net gains a load, so it is left for the next pass as well.
                dict set unsettled [$net getName] 1
                dict set unsettled [[[$driver findITerm A] getNet] getName] 1
                puts [format "eco: %s %.1f ps at SS behind %s, %d far loads moved to %s" [$net getName] $worst [$driver getName] [llength $moved] $name]
            } elseif {$step >= 0 && $step < [llength $larger] - 1} {
                set bigger [lindex $larger [expr {$step + 1}]]
                $driver swapMaster [[ord::get_db] findMaster $bigger]
                lappend changed [$driver getName]
                puts [format "eco: %s %.1f ps at SS, %s from %s to %s" [$net getName] $worst [$driver getName] $master $bigger]
            } else {
                incr count -1
                dict set unsettled [$net getName] 1
                puts [format "eco: %s has %.1f ps at SS behind %s, left as it is" [$net getName] $worst $master]
            }
        }
        if {$count == 0} break
    }
    return [list $changed $round]
}

proc worst_clock_slew {} {
    set worst 0.0
    set where none
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew; set where [get_full_name $pin] }
        }
    }
    return [format "%.1f ps at %s" $worst $where]
}

# Up to six passes, because the nets routed again after a pass move the slews of their neighbours, and a net
# buffered or split in one pass is timed on its new wires only in the next. The aim keeps 10 ps below the limit
# for the difference between the wires timed here and those routed again.
puts "eco: worst clock slew at SS before the passes [worst_clock_slew]"
foreach pass {1 2 3 4 5 6} {
    set before [locations]
    set cells_before [llength [$block getInsts]]
    lassign [mend_clock_slew $aim] resized rounds
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    puts "eco: pass $pass, [llength $resized] clock drivers sized up, $added cells added"
    if {[llength $resized] == 0 && $added == 0} break
    route_again $before $resized
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/eco_route.spef
    read_spef $out_dir/eco_route.spef
    puts "eco: worst clock slew at SS after pass $pass [worst_clock_slew]"
}

# SETUP ON THE ROUTED WIRES
# Paths under the margin are sized again on the extracted wires. The layout is built for the 983.04 MHz grade,
# which aims at +15 ps at SS in sign-off. This stage's timer read 5.2 ps under sign-off on release 1.4's layout
# (+44.3 against +49.5 ps) and 7 to 10 ps under on its trial layouts, and the gap is not known to keep its sign
# on a new layout, so the margin is the aim and the largest gap seen, 25 ps. The 45 ps of release 1.4 would
# resize every end under about +113 ps at 921.6 MHz.
set setup_margin 25
set setup_repair_options {}
if {[info exists ::env(PIMC_ECO_HOOK)]} { source $::env(PIMC_ECO_HOOK) }
set before [locations]
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
puts [format "eco: setup at SS before repair %.1f ps" [worst_slack -max -scene slow]]
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} { lappend resized $name }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: setup repair sized [llength $resized] cells and added $added"
if {[llength $resized] > 0 || $added != 0} {
    route_again $before $resized
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/eco_route.spef
    read_spef $out_dir/eco_route.spef
}
puts [format "eco: setup at SS after repair %.1f ps" [worst_slack -max -scene slow]]

# HOLD ON THE ROUTED WIRES
# Detailed routing and the clock drivers sized above moved some clock arrivals after the repair on global
# routes, which left zero-logic scan links a few ps under hold at FF (run eco-1 of release 1.2). They are
# padded here, timed on the wires extracted again. Sign-off must read at least +6 ps at every end for flat
# timing at the chip level, and on release 1.2's layout this stage's extraction read hold at FF up to 3.8 ps
# better than sign-off's on the same ends (mean 0.7 ps over the 300 worst, make extraction-gap on signoff-11),
# so the margin is 10 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_route.spef
read_spef $out_dir/eco_route.spef
set hold_repair_options {}
if {[info exists ::env(PIMC_ECO_HOOK)]} { source $::env(PIMC_ECO_HOOK) }
set before [locations]
set cells_before [llength [$block getInsts]]
unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
set_dont_use {HB*}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added hold cells added"
if {$added > 0} { route_again $before {} }

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
