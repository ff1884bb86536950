source [file dirname [info script]]/corners.tcl
read_db $place_dir/place.odb
read_sdc -mode func $flow_dir/pimc_func.sdc
# Repair times scan_en as a free input, as placement did, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
source $flow_dir/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $out_dir/reports
set block [ord::get_db_block]

set hold_repair_options {}
set setup_repair_options {}
if {[info exists ::env(PIMC_CTS_HOOK)]} { source $::env(PIMC_CTS_HOOK) }

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports leaves out ports under case analysis, clock
# ports and ports that placement had already buffered, and later repair may remove such a buffer, so each
# input without one gets it by hand and every port buffer is kept by dont_touch. clk_core and clk_ring
# get their trees.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in {clk_core clk_ring} || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set plain 1
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set plain 0 }
        }
        if {!$plain} {
            set base [regsub -all {[][]} $name _]
            insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${base}_buffer \
                -net_name ${base}_buffered
        }
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
}

# CLOCK GATES
# Every gate drives either a memory clock pin (25 fF) or the top of a subtree, and an ICGx1 gives too slow an
# edge there for the 60 ps limit, so all gates take the x4 size of the same cell.
set gate_x4 [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_x4 }
}

# GATE COPIES
# A restore or checkpoint path runs between a register behind the scalar unit's gate and its checked copy
# behind the checkpoint gate. Each register group of the scalar file (a gate of its own behind the scalar gate)
# and each channel of the regressor's window gets a copy of both gates, placed among its flops, and the two
# copies of a group later hang on one leaf net, so that the uncommon clock path of these paths starts at
# the copies. Other loads stay on the original gates.
set scalar_gate [$block findInst u_engine.u_scalar_gate.u_icg]
set checkpoint_gate [$block findInst u_engine.u_ckpt_gate.u_icg]
set scalar_clock_net [[$scalar_gate findITerm GCLK] getNet]
set checkpoint_clock_net [[$checkpoint_gate findITerm GCLK] getNet]

proc copy_gate {gate name x y} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block ${name}_gclk]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    return $copy
}

proc move_clock_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
    }
    return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# Loads of the two gated clocks, sorted into groups by register name. The regressor's band spans the core, so
# each of its channels is cut along the band into parts of at most 45 um, each with copies of its own. Whole,
# a channel's checked copy hung on one star net of 180 um, which reached 107 ps of slew at SS.
set band_left {}
set band_right {}
foreach net [list $checkpoint_clock_net $scalar_clock_net] {
    foreach iterm [$net getITerms] {
        if {![string match u_engine.u_regressor.* [[$iterm getInst] getName]]} continue
        set x [[[$iterm getInst] getBBox] xMin]
        if {$band_left eq "" || $x < $band_left} { set band_left $x }
        if {$band_right eq "" || $x > $band_right} { set band_right $x }
    }
}
set part_width [expr {round(45.0 * [$block getDbUnitsPerMicron])}]
set parts [expr {max(1, int(ceil(double($band_right - $band_left + 1) / $part_width)))}]
set part_width [expr {($band_right - $band_left + 1) / double($parts)}]
proc band_part {iterm} {
    global band_left part_width
    return [expr {int(([[[$iterm getInst] getBBox] xMin] - $band_left) / $part_width)}]
}
puts "cts: each regressor channel in $parts parts along its band"
foreach iterm [$checkpoint_clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^u_engine\.u_scalar\.checked\\?\[(\d+)\\?\]} $name -> k]} {
        lappend checkpoint_loads(reg$k) $iterm
    } elseif {[regexp {^u_engine\.u_regressor\.checked\\?\[(\d+)\\?\]} $name -> ch]} {
        lappend checkpoint_loads(window${ch}_[band_part $iterm]) $iterm
    }
}
foreach iterm [$scalar_clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^u_engine\.u_scalar\.g_reg\\?\[(\d+)\\?\]\.u_gate\.u_icg$} $name -> k]} {
        lappend scalar_loads(reg$k) $iterm
    } elseif {[regexp {^u_engine\.u_regressor\.(window|dropped)\\?\[(\d+)\\?\]} $name -> word ch]} {
        lappend scalar_loads(window${ch}_[band_part $iterm]) $iterm
    }
}
# A part with checked flops but no window flops joins the nearest part of its channel that has both.
foreach group [array names checkpoint_loads] {
    if {[info exists scalar_loads($group)] || ![regexp {^window(\d+)_(\d+)$} $group -> ch part]} continue
    set best ""
    foreach other [array names scalar_loads "window${ch}_*"] {
        regexp {_(\d+)$} $other -> other_part
        if {![info exists checkpoint_loads($other)]} continue
        if {$best eq "" || abs($other_part - $part) < abs($best_part - $part)} { set best $other; set best_part $other_part }
    }
    if {$best eq ""} { error "cts: checkpoint group $group has no scalar loads" }
    lappend checkpoint_loads($best) {*}$checkpoint_loads($group)
    unset checkpoint_loads($group)
}
set grouped 0
foreach group [array names checkpoint_loads] { incr grouped [llength $checkpoint_loads($group)] }
set checkpoint_left [expr {[llength [$checkpoint_clock_net getITerms]] - 1 - $grouped}]
set gate_groups {}
foreach group [lsort -dictionary [array names checkpoint_loads]] {
    if {![info exists scalar_loads($group)]} { error "cts: checkpoint group $group has no scalar loads" }
    set group_flops $checkpoint_loads($group)
    foreach iterm $scalar_loads($group) {
        set gate [$iterm getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            lappend group_flops {*}[lmap load [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        } else {
            lappend group_flops $iterm
        }
    }
    lassign [centre $group_flops] x y
    set scalar_copy [copy_gate $scalar_gate u_engine.u_scalar_gate.u_icg_$group $x $y]
    move_clock_pins $scalar_loads($group) [[$scalar_copy findITerm GCLK] getNet]
    # With nothing else on it, the original checkpoint gate serves the first group.
    if {$checkpoint_left == 0 && [llength $gate_groups] == 0} {
        set checkpoint_copy $checkpoint_gate
        $checkpoint_copy setLocation $x $y
    } else {
        set checkpoint_copy [copy_gate $checkpoint_gate u_engine.u_ckpt_gate.u_icg_$group $x $y]
        move_clock_pins $checkpoint_loads($group) [[$checkpoint_copy findITerm GCLK] getNet]
    }
    foreach iterm $scalar_loads($group) {
        set gate [$iterm getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} { $gate setLocation $x $y }
    }
    lappend gate_groups [list $scalar_copy $checkpoint_copy]
}
puts "cts: [llength $gate_groups] groups with copies of the scalar and checkpoint gates, $checkpoint_left other pins on the checkpoint gate"
join_region_groups
detailed_placement

# CLOCK TREES
# The roots are the clock muxes, which placement left beside the clock pins on the south edge. clk_scan reaches
# both muxes from its own pin, so in shift mode it drives the same trees. Leaves are clustered tightly because
# every ASAP7 clock pin must stay under 60 ps of slew at typical.
set fences [lift_regions]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -max_slew 30 -max_skew 40 -apply_ndr half
restore_regions $fences
set_propagated_clock [all_clocks]

# GATED SUBTREES
# The tree builder gives each gate copy a branch of its own. The checkpoint copy of each group is hung on the
# net of the group's scalar copy (and the original checkpoint gate, while it keeps other loads, on that of the
# scalar gate), so that the two clocks part only at the copies.
proc share_clock {leader follower} {
    set net [[$leader findITerm CLK] getNet]
    set clock [$follower findITerm CLK]
    if {[$clock getNet] ne $net} {
        puts "cts: [$follower getName] moved from [[$clock getNet] getName] to [$net getName]"
        $clock disconnect
        $clock connect $net
    }
}
if {$checkpoint_left > 0} { share_clock $scalar_gate $checkpoint_gate }
foreach pair $gate_groups { share_clock {*}$pair }

# GROUP SUBTREES
# A register bit and its checked copy stand side by side, but the builder gives the group's live flops and its
# copies two unrelated subtrees, whose leaves differ in depth and place: in release 1.2 (signoff-10) the skew of
# a restore pair spread from -39.8 to +39.7 ps at FF, 8 ps of it (one standard deviation) from the subtrees
# below the two gates, and 197 hold cells went on these paths. Both subtrees of a group are therefore built
# again by one rule. The live flops are split by position into clusters of at most 12, each copy joins the
# cluster of the bit it restores, and each cluster gets one leaf buffer on each side at the same place. Each
# side's leaves hang on one buffer beside its gate, so the two clock paths of a pair part only at the gates.
set cluster_size 12
proc clock_sinks {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            lappend buffers $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [clock_sinks [$out getNet]] more_sinks more_buffers
                    lappend sinks {*}$more_sinks
                    lappend buffers {*}$more_buffers
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}
proc live_gate {scalar_copy} {
    lassign [clock_sinks [[$scalar_copy findITerm GCLK] getNet]] sinks
    set gates [lsort -unique [lmap iterm $sinks { expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]} }]]
    if {[llength $gates] == 0} { return $scalar_copy }
    if {[llength $gates] == 1 && [llength $sinks] == 1} { return [lindex $gates 0] }
    error "cts: [$scalar_copy getName] drives [llength $gates] gates and [llength $sinks] pins"
}
proc partner_key {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_engine\.u_scalar\.g_reg\[(\d+)\]\.stored\[(\d+)\]} $name -> k bit]} { return scalar,$k,$bit }
    if {[regexp {^u_engine\.u_scalar\.checked\[(\d+)\]\[(\d+)\]} $name -> k bit]} { return scalar,$k,$bit }
    if {[regexp {^u_engine\.u_regressor\.(?:window|checked)\[(\d+)\]\[(\d+)\]\[(\d+)\]} $name -> ch d bit]} { return regressor,$ch,$d,$bit }
    return ""
}
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Splits the pins at the median of the longer side of their box until no part holds more than the size.
proc split_by_position {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set xs [lmap iterm $iterms { lindex [cell_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $iterms { lindex [cell_centre [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [cell_centre [$a getInst]] $axis] - [lindex [cell_centre [$b getInst]] $axis]}
    }} $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 $half-1] $size] [split_by_position [lrange $sorted $half end] $size]]
}
proc new_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}
proc rebuild_group_trees {name live_gate copy_gate size} {
    set block [ord::get_db_block]
    set row [[lindex [$block getRows] 0] getSite]
    set row_height [$row getHeight]
    foreach side {live copy} gate [list $live_gate $copy_gate] {
        set net [[$gate findITerm GCLK] getNet]
        lassign [clock_sinks $net] sinks buffers
        foreach iterm $sinks { $iterm disconnect }
        foreach buffer $buffers {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
            }
            odb::dbInst_destroy $buffer
        }
        set side_sinks($side) $sinks
        lassign [cell_centre $gate] x y
        set top($side) [new_clock_buffer BUFx12f_ASAP7_75t_L clock_${name}_${side} $net $x [expr {$y + $row_height}]]
    }
    set clusters [split_by_position $side_sinks(live) $size]
    set index 0
    foreach cluster $clusters {
        foreach iterm $cluster { set cluster_of([partner_key [$iterm getInst]]) $index }
        incr index
    }
    set members [dict create]
    foreach iterm $side_sinks(copy) {
        set key [partner_key [$iterm getInst]]
        if {[info exists cluster_of($key)]} {
            dict lappend members $cluster_of($key) $iterm
            continue
        }
        lassign [cell_centre [$iterm getInst]] cx cy
        set best 0
        set best_distance ""
        set index 0
        foreach cluster $clusters {
            lassign [cell_centre [[lindex $cluster 0] getInst]] lx ly
            set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
            if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        dict lappend members $best $iterm
    }
    set index 0
    foreach cluster $clusters {
        set x 0
        set y 0
        foreach iterm $cluster {
            lassign [cell_centre [$iterm getInst]] cx cy
            incr x $cx
            incr y $cy
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set leaf [new_clock_buffer BUFx4_ASAP7_75t_L clock_${name}_live_$index $top(live) $x $y]
        foreach iterm $cluster { $iterm connect $leaf }
        if {[dict exists $members $index]} {
            set leaf [new_clock_buffer BUFx4_ASAP7_75t_L clock_${name}_copy_$index $top(copy) $x [expr {$y + $row_height}]]
            foreach iterm [dict get $members $index] { $iterm connect $leaf }
        }
        incr index
    }
    puts "cts: group $name rebuilt, [llength $side_sinks(live)] live and [llength $side_sinks(copy)] copy pins in [llength $clusters] clusters"
}
foreach pair $gate_groups {
    lassign $pair scalar_copy checkpoint_copy
    regexp {_(reg\d+|window\d+_\d+)$} [$scalar_copy getName] -> group
    rebuild_group_trees $group [live_gate $scalar_copy] $checkpoint_copy $cluster_size
}
join_region_groups
detailed_placement

# A register of the scalar file sits behind its own gate as well, one gate deeper than its checked copy. Each
# group's checkpoint copy therefore gets the delay cell in front of it, or none, that leaves the fewest of the
# group's data inputs under the hold margin at FF, as long as setup at SS loses no more than 5 ps. Scan inputs
# are left out because the chains are reordered after this.
proc group_ends {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend pins [get_pins [$load getName]/D]
            } else {
                foreach out [$load getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
            }
        }
    }
    return $pins
}
proc ends_under_margin {pins} {
    estimate_parasitics -placement
    set count 0
    foreach pin $pins { if {[get_property $pin slack_min] < 10} { incr count } }
    return $count
}
proc best_delay {gate_name pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate_pin [get_pins $gate_name/CLK]
    set gate_box [[$block findInst $gate_name] getBBox]
    set gate_location [list [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}]]
    set best_cell none
    set best_count [ends_under_margin $pins]
    set start_count $best_count
    set start_setup [worst_slack -max]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        set delay [insert_buffer -buffer_cell $cell -load_pins $gate_pin -location $gate_location \
            -buffer_name gate_clock_delay -net_name gate_clock_delayed]
        set count [ends_under_margin $pins]
        if {$count < $best_count && [worst_slack -max] >= $start_setup - 5} { set best_count $count; set best_cell $cell }
        remove_buffers $delay
    }
    if {$best_cell ne "none"} {
        insert_buffer -buffer_cell $best_cell -load_pins $gate_pin -location $gate_location \
            -buffer_name gate_clock_delay -net_name gate_clock_delayed
    }
    puts "cts: $gate_name behind $best_cell, register ends under 10 ps from $start_count to $best_count"
}
foreach pair $gate_groups {
    lassign $pair scalar_copy checkpoint_copy
    set pins [concat [group_ends $scalar_copy] [group_ends $checkpoint_copy]]
    best_delay [$checkpoint_copy getName] $pins
}

# Registers behind other gates of clk_core also exchange data with little logic between them (the
# lane-to-scalar transport). Each of these gates in turn gets the delay cell in front of it, or none, that
# leaves the fewest register ends under the hold margin at FF, as long as setup at SS loses no more than 5 ps.
set register_ends [get_pins -hierarchical {*/D */SI}]
foreach gate {u_engine.g_lane_gate[0].u_gate.u_icg u_engine.g_lane_gate[1].u_gate.u_icg
              u_engine.g_lane_gate[2].u_gate.u_icg u_basis.u_gate.u_icg} {
    best_delay $gate $register_ends
}

source $flow_dir/scan_reorder.tcl

# BOTH MODES ON THE TREE
# Port budgets are read again against the built tree. In shift mode clk_scan drives the short ring tree and the
# core tree together, so ring-to-core paths, which are crossings in functional mode, get a hold check there.
set ::clock_tree_built 1
read_modes $flow_dir
estimate_parasitics -placement

# MEMORY CLOCKS
# The memory inputs carry 10 ps more hold uncertainty than the flops, so each memory gate is hung higher up
# its branch of the tree, by as much as the hold of the memory's inputs at FF asks for. An earlier memory clock
# takes setup time from both the inputs and the gate's enable, so the move is bounded by their SS setup slack,
# less the 25 ps aim and 25 ps kept for routing and repair.
proc clock_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts: no driver on clock net [$net getName]"
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
}
proc worst_slack_of {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}
set memory_report [open $out_dir/reports/cts_memory_clocks.txt w]
puts $memory_report [format "%-44s %-5s %9s %9s %9s %9s %9s" memory pin input_ss enable_ss hold_ff moved_ff moved_ss]
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach clock_pin {clk rclk wclk} {
        set clock [$memory findITerm $clock_pin]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set inputs {}
        foreach iterm [$memory getITerms] {
            set port [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $port in {clk rclk wclk}} continue
            if {($clock_pin eq "rclk" && ![string match r* $port]) || ($clock_pin eq "wclk" && ![string match w* $port])} continue
            lappend inputs [get_pins [$memory getName]/$port]
        }
        set gate [clock_source [$clock getNet]]
        while {![string match ICG* [[$gate getMaster] getName]]} { set gate [clock_source [input_net $gate]] }
        set gate_clock [get_pins [$gate getName]/CLK]
        set input_setup [worst_slack_of $inputs max]
        set enable_setup [worst_slack_of [get_pins [$gate getName]/ENA] max]
        set hold [worst_slack_of $inputs min]
        set budget [expr {min($input_setup, $enable_setup) - 50.0}]
        set wanted [expr {10.0 - $hold}]
        set fast [get_property $gate_clock arrival_min_rise]
        set slow [get_property $gate_clock arrival_max_rise]

        # Candidates are the inputs of the clock buffers above the gate, nearest first.
        set chosen ""
        set driver [clock_source [[$gate findITerm CLK] getNet]]
        while {[string match BUF* [[$driver getMaster] getName]] && $wanted > 0} {
            set net [input_net $driver]
            set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
            if {$pin eq ""} break
            set earlier [expr {$fast - [get_property $pin arrival_min_rise]}]
            set cost [expr {$slow - [get_property $pin arrival_max_rise]}]
            if {$cost > $budget} break
            set chosen [list $net $earlier $cost]
            if {$earlier >= $wanted} break
            set driver [clock_source $net]
        }
        if {$chosen eq ""} {
            set chosen [list "" 0.0 0.0]
        } else {
            set gate_clock_iterm [$gate findITerm CLK]
            $gate_clock_iterm disconnect
            $gate_clock_iterm connect [lindex $chosen 0]
        }
        puts $memory_report [format "%-44s %-5s %9.1f %9.1f %9.1f %9.1f %9.1f" [$memory getName] $clock_pin \
            $input_setup $enable_setup $hold [lindex $chosen 1] [lindex $chosen 2]]
    }
}
close $memory_report
set memory_report [open $out_dir/reports/cts_memory_clocks.txt]
puts "cts: memory clocks\n[read $memory_report]"
close $memory_report
estimate_parasitics -placement
report_clock_skew > $out_dir/reports/cts_skew.txt

# REPAIR
# Hold is padded to 10 ps at every scene, because routing takes a few ps back. Stitched scan neighbours
# need most of the hold cells, so the kit's HB delay cells are allowed for hold alone, which
# takes far fewer cells than chains of the smallest buffer.
repair_design
repair_timing -setup -setup_margin 10 {*}$setup_repair_options
unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 {*}$hold_repair_options
set_dont_use {HB*}
join_region_groups
detailed_placement
check_placement -verbose

# REPORTS
source $flow_dir/report.tcl
report_stage cts
foreach scene {slow fast shift_slow shift_fast} {
    puts [format "cts: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
