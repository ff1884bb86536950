source [file dirname [info script]]/../flow/corners.tcl
proc fail {message} {
    puts "restore_pairs: FAIL $message"
    exit 1
}
foreach name {PAIRS_DB PAIRS_SPEF PAIRS_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file exists $::env(PAIRS_SPEF)]} { fail "no parasitics at $::env(PAIRS_SPEF)" }
read_db $::env(PAIRS_DB)
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
read_spef $::env(PAIRS_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(PAIRS_OUT)

# Every figure below is func mode at FF, the scene in which hold binds.
set scene fast

# CLOCK TREE WALKS
proc is_flop {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }
proc is_copy {inst} { regexp {^u_engine\.u_(scalar|ckpt)_gate\.u_icg(_\S+)?$} [$inst getName] }
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The nets from a clock pin up to the first cell that is neither buffer nor gate (the clock select or a port).
proc clock_chain {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[[$iterm getInst] getName] has no clock net" }
    set chain [list $net]
    while 1 {
        set cell [driver $net]
        if {$cell eq "NULL"} break
        if {[is_gate $cell]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_buffer $cell]} {
            set input [lmap pin [$cell getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
            set net [[lindex $input 0] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
        lappend chain $net
    }
    if {[llength $chain] < 2} { fail "[[$iterm getInst] getName] has no clock path above its leaf net [[lindex $chain 0] getName]" }
    return $chain
}

# The first gate, and the first gate copy, met going up a chain, each with the chain's index of its clock net.
proc first_gate {chain pattern} {
    for {set k 0} {$k < [llength $chain] - 1} {incr k} {
        set cell [driver [lindex $chain $k]]
        if {[is_gate $cell] && ($pattern eq "any" || [is_copy $cell])} { return [list $cell [expr {$k + 1}]] }
    }
    return [list NULL -1]
}

# The net that a copy hangs on, and the net above the delay cell in front of it, count as the copy's own.
proc copy_nets {chain at} {
    set nets [list [[lindex $chain $at] getName]]
    set cell [driver [lindex $chain $at]]
    if {$cell ne "NULL" && [string match gate_clock_delay* [$cell getName]] && $at + 1 < [llength $chain]} {
        lappend nets [[lindex $chain $at+1] getName]
    }
    return $nets
}

# Flops below a clock net, through buffers and gates, with the leaf nets that reach them.
proc flops_below {net} {
    set flops {}
    set leaves {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[is_flop $cell]} {
                lappend flops $cell
                dict set leaves [$net getName] 1
            } elseif {[is_gate $cell]} {
                lappend waiting [[$cell findITerm GCLK] getNet]
            } elseif {[is_buffer $cell]} {
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend waiting [$pin getNet] }
                }
            }
        }
    }
    return [list $flops [dict size $leaves]]
}

# TIMES AND PLACES
proc sta_pin {inst pin} {
    set found [get_pins -quiet [$inst getName]/$pin]
    if {[llength $found] != 1} { fail "no single pin [$inst getName]/$pin in the timer" }
    return $found
}

# Early arrival of the core clock's rising edge, in ps.
proc arrival {inst pin} {
    global scene arrivals
    set key [$inst getName]/$pin
    if {[info exists arrivals($key)]} { return $arrivals($key) }
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [sta_pin $inst $pin]
    set text [sta::redirect_string_end]
    if {![regexp -line {^\(clk_core \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        fail "no clock arrival at $key"
    }
    set arrivals($key) $early
    return $early
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {first second} {
    global dbu
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
}

# RESTORE AND CHECKPOINT PAIRS
# Pairs are found by name: checked copy against register, and for the regressor's checkpoint the window word
# one place further on.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_engine\.u_scalar\.checked\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> k bit]} {
        set flop(scalar,checked,$k,$bit) $inst
    } elseif {[regexp {^u_engine\.u_scalar\.g_reg\\?\[(\d+)\\?\]\.stored\\?\[(\d+)\\?\]} $name -> k bit]} {
        set flop(scalar,stored,$k,$bit) $inst
    } elseif {[regexp {^u_engine\.u_regressor\.checked\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> ch d bit]} {
        set flop(regressor,checked,$ch.$d,$bit) $inst
    } elseif {[regexp {^u_engine\.u_regressor\.window\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> ch d bit]} {
        set flop(regressor,window,$ch.$d,$bit) $inst
    }
}
set pairs {}
foreach key [lsort -dictionary [array names flop scalar,checked,*]] {
    lassign [split $key ,] unit kind k bit
    if {[info exists flop(scalar,stored,$k,$bit)]} {
        lappend pairs [list scalar restore $flop($key) $flop(scalar,stored,$k,$bit)]
        lappend pairs [list scalar checkpoint $flop(scalar,stored,$k,$bit) $flop($key)]
    }
}
foreach key [lsort -dictionary [array names flop regressor,checked,*]] {
    lassign [split $key ,] unit kind word bit
    lassign [split $word .] ch d
    if {[info exists flop(regressor,window,$word,$bit)]} {
        lappend pairs [list regressor restore $flop($key) $flop(regressor,window,$word,$bit)]
    }
    set next $ch.[expr {$d + 1}]
    if {[info exists flop(regressor,window,$next,$bit)]} {
        lappend pairs [list regressor checkpoint $flop(regressor,window,$next,$bit) $flop($key)]
    }
}
foreach unit {scalar regressor} {
    foreach path {restore checkpoint} {
        if {![llength [lsearch -all -inline -glob $pairs "$unit $path *"]]} { fail "no $unit $path pairs found" }
    }
}
puts "restore_pairs: [llength $pairs] pairs"

# GROUPS
# A group is a scalar gate copy with the flops below it, and the checkpoint copy that hangs on the same clock
# net, directly or behind its delay cell, with the checked flops below that. The original checkpoint gate serves
# a group of the scalar file without a suffix of its own, and is known by its flops.
set scalar_copies {}
set checkpoint_copies {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    if {[regexp {^u_engine\.u_scalar_gate\.u_icg_(\S+)$} [$inst getName] -> group]} {
        dict set scalar_copies $group $inst
    } elseif {[regexp {^u_engine\.u_ckpt_gate\.u_icg(_\S+)?$} [$inst getName]]} {
        lappend checkpoint_copies $inst
    }
}
if {![dict size $scalar_copies]} { fail "no scalar gate copies found" }
set groups {}
foreach copy $checkpoint_copies {
    if {![regexp {_icg_(\S+)$} [$copy getName] -> group]} {
        set group ""
        lassign [flops_below [[$copy findITerm GCLK] getNet]] flops
        foreach checked $flops {
            if {[regexp {^u_engine\.u_scalar\.checked\\?\[(\d+)\\?\]} [$checked getName] -> k]} { set group reg$k; break }
        }
    }
    if {$group eq "" || ![dict exists $scalar_copies $group]} {
        puts "restore_pairs: [$copy getName] is no group's checkpoint copy"
        continue
    }
    set scalar [dict get $scalar_copies $group]
    set shared [[$scalar findITerm CLK] getNet]
    if {$shared ni [lrange [clock_chain [$copy findITerm CLK]] 0 1]} {
        puts "restore_pairs: [$copy getName] does not hang on the clock net of [$scalar getName]"
    }
    dict set groups $group [list $scalar $copy]
}
puts "restore_pairs: [dict size $groups] groups"

# PAIR TABLE
set stream [open $::env(PAIRS_OUT)/pairs.csv w]
puts $stream [join {unit path launch_group capture_group launch capture launch_gate capture_gate launch_copy capture_copy
    launch_leaf_driver launch_leaf_net capture_leaf_driver capture_leaf_net common_net parting
    launch_arrival_ps capture_arrival_ps skew_ps copy_skew_ps subtree_skew_ps flop_distance_um leaf_distance_um
    launch_leaf_distance_um capture_leaf_distance_um hold_cells hold_names hold_slack_ps} ,]
array set pair_count {}
set on_pairs {}
foreach pair $pairs {
    lassign $pair unit path launch capture
    set launch_chain [clock_chain [$launch findITerm CLK]]
    set capture_chain [clock_chain [$capture findITerm CLK]]
    set capture_names [lmap net $capture_chain { $net getName }]
    set common -1
    for {set k 0} {$k < [llength $launch_chain]} {incr k} {
        set at [lsearch -exact $capture_names [[lindex $launch_chain $k] getName]]
        if {$at >= 0} { set common $k; set capture_common $at; break }
    }
    if {$common < 0} { fail "[$launch getName] and [$capture getName] share no clock net" }
    set common_net [lindex $launch_chain $common]
    lassign [first_gate $launch_chain any] launch_gate
    lassign [first_gate $capture_chain any] capture_gate
    lassign [first_gate $launch_chain copy] launch_copy launch_copy_at
    lassign [first_gate $capture_chain copy] capture_copy capture_copy_at
    if {$launch_copy eq "NULL" || $capture_copy eq "NULL"} { fail "[$launch getName] or [$capture getName] sits behind no gate copy" }

    # Where the clocks part
    if {$common == 0 && $capture_common == 0} {
        set parting leaf
    } elseif {$common < $launch_copy_at || $capture_common < $capture_copy_at} {
        set parting below_copies
    } elseif {[$common_net getName] in [concat [copy_nets $launch_chain $launch_copy_at] [copy_nets $capture_chain $capture_copy_at]]} {
        set parting at_copies
    } else {
        set parting above_copies
    }

    set launch_leaf [driver [lindex $launch_chain 0]]
    set capture_leaf [driver [lindex $capture_chain 0]]
    set launch_arrival [arrival $launch CLK]
    set capture_arrival [arrival $capture CLK]
    set copy_skew [expr {[arrival $capture_copy GCLK] - [arrival $launch_copy GCLK]}]
    set skew [expr {$capture_arrival - $launch_arrival}]

    set ends [find_timing_paths -from [sta_pin $launch CLK] -to [sta_pin $capture D] -path_delay min -scenes $scene]
    if {[llength $ends] != 1} { fail "no hold path from [$launch getName] to [$capture getName]" }
    set end [lindex $ends 0]
    set holds {}
    foreach point [get_property $end points] {
        set cell [get_name [get_property [get_property $point pin] instance]]
        if {[string match hold* $cell] && $cell ni $holds} { lappend holds $cell }
    }
    foreach cell $holds { dict set on_pairs $cell 1 }

    set group_of {}
    foreach copy [list $launch_copy $capture_copy] {
        regexp {_icg_?(\S*)$} [$copy getName] -> suffix
        if {$suffix eq ""} {
            dict for {group members} $groups { if {[lindex $members 1] eq $copy} { set suffix $group } }
        }
        lappend group_of $suffix
    }
    set row [list $unit $path {*}$group_of [$launch getName] [$capture getName] [$launch_gate getName] [$capture_gate getName] \
        [$launch_copy getName] [$capture_copy getName] [$launch_leaf getName] [[lindex $launch_chain 0] getName] \
        [$capture_leaf getName] [[lindex $capture_chain 0] getName] [$common_net getName] $parting \
        [format %.3f $launch_arrival] [format %.3f $capture_arrival] [format %.3f $skew] [format %.3f $copy_skew] \
        [format %.3f [expr {$skew - $copy_skew}]] [format %.2f [distance $launch $capture]] \
        [format %.2f [distance $launch_leaf $capture_leaf]] [format %.2f [distance $launch $launch_leaf]] \
        [format %.2f [distance $capture $capture_leaf]] [llength $holds] [join $holds " "] \
        [format %.3f [get_property $end slack]]]
    puts $stream [join [lmap field $row { string map {\\ {}} $field }] ,]
    incr pair_count($parting)
}
close $stream

# HOLD CELLS BY END
# Each hold cell is followed through the cells after it to the flop where its path ends. Those that end at the
# data input of a register or copy flop of either unit are counted, and apart those on a pair's own path.
proc hold_end {inst} {
    for {set step 0} {$step < 50} {incr step} {
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
        if {$output eq "" || $output eq "NULL"} { return "" }
        set next ""
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_flop [$iterm getInst]]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
            if {$next eq ""} { set next [$iterm getInst] }
        }
        if {$next eq ""} { return "" }
        set inst $next
    }
    return ""
}
set stream [open $::env(PAIRS_OUT)/hold_ends.csv w]
puts $stream "unit,hold_cells_at_data_inputs,on_pair_paths"
foreach {unit pattern} {scalar {^u_engine\.u_scalar\.(g_reg|checked)} regressor {^u_engine\.u_regressor\.(window|dropped|checked)}} {
    set ending 0
    set on_path 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        lassign [hold_end $inst] ending_flop pin
        if {$ending_flop eq "" || $pin ne "D" || ![regexp $pattern [$ending_flop getName]]} continue
        incr ending
        if {[dict exists $on_pairs [$inst getName]]} { incr on_path }
    }
    puts $stream "$unit,$ending,$on_path"
}
close $stream

# GROUP TABLE
proc box {flops} {
    global dbu
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach flop $flops {
        lassign [centre $flop] x y
        set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
    return [lmap value [list $x0 $y0 $x1 $y1] { format %.2f [expr {$value / $dbu}] }]
}
proc spread {flops pin} {
    set times [lsort -real [lmap flop $flops { arrival $flop $pin }]]
    return [list [format %.3f [lindex $times 0]] [format %.3f [lindex $times end]]]
}
set stream [open $::env(PAIRS_OUT)/groups.csv w]
puts $stream [join {group unit scalar_copy checkpoint_copy live_flops live_leaves live_x0_um live_y0_um live_x1_um live_y1_um
    live_arrival_min_ps live_arrival_max_ps copy_flops copy_leaves copy_x0_um copy_y0_um copy_x1_um copy_y1_um
    copy_arrival_min_ps copy_arrival_max_ps copies_distance_um} ,]
foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group] scalar checkpoint
    lassign [flops_below [[$scalar findITerm GCLK] getNet]] live live_leaves
    lassign [flops_below [[$checkpoint findITerm GCLK] getNet]] copies copy_leaves
    if {![llength $live] || ![llength $copies]} { fail "group $group has [llength $live] live flops and [llength $copies] copies" }
    set unit [expr {[string match reg* $group] ? "scalar" : "regressor"}]
    set row [list $group $unit [$scalar getName] [$checkpoint getName] [llength $live] $live_leaves {*}[box $live] \
        {*}[spread $live CLK] [llength $copies] $copy_leaves {*}[box $copies] {*}[spread $copies CLK] \
        [format %.2f [distance $scalar $checkpoint]]]
    puts $stream [join $row ,]
}
close $stream
foreach parting [lsort [array names pair_count]] { puts "restore_pairs: $pair_count($parting) pairs part $parting" }
puts "restore_pairs: wrote $::env(PAIRS_OUT)/pairs.csv and groups.csv"
