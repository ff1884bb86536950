# SCAN REORDER
# Once the tree is built, each chain is reordered so that the flops of one leaf follow each other, and the
# leaves of one clock gate, nearest first. A link into a gate that the clock reaches later than the one before
# needs hold cells, so gates follow each other from the latest clock arrival at FF to the earliest: the next
# gate is the nearest of those within 2 ps of the latest one left. Chains keep their flops, their first and
# last element and the order of every synchroniser's stages.
set block [ord::get_db_block]
source [file dirname [info script]]/scan_lib.tcl
flop_domains $block

# The SI loads of a net, with the buffers that repair put on the way in path_buffers.
proc si_loads {net} {
    global path_buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} {
            error "scan_reorder: spare cell [$inst getName] is on a scan path"
        } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[is_buffer $inst]} {
            lappend path_buffers $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[si_loads [$out getNet]] }
            }
        }
    }
    return $loads
}

proc clock_net {inst} { return [[$inst findITerm CLK] getNet] }

# The clock gate, or else the root, above a leaf net.
proc gate_above {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} { return $net }
        set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
}

proc nearest_first {items at_x at_y} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            lassign $item x y
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        lassign [lindex $items $best] at_x at_y
        lappend ordered [lindex $items $best]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

proc arrival_ordered {elements} {
    set leaves [dict create]
    foreach element $elements { dict lappend leaves [clock_net [lindex $element 0]] $element }
    set gates [dict create]
    dict for {net members} $leaves {
        set arrival ""
        set x 0
        set y 0
        foreach element $members {
            set flop [lindex $element 0]
            set pin_arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
            if {![string is double -strict $pin_arrival] || $pin_arrival > 1e6} {
                error "scan_reorder: no clock arrival at [$flop getName]/CLK ($pin_arrival)"
            }
            set arrival [expr {$arrival eq "" ? $pin_arrival : min($arrival, $pin_arrival)}]
            lassign [$flop getLocation] fx fy
            incr x $fx
            incr y $fy
        }
        dict lappend gates [gate_above $net] [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $arrival $members]
    }
    set left {}
    dict for {gate leaf_list} $gates {
        set arrival [tcl::mathfunc::min {*}[lmap leaf $leaf_list { lindex $leaf 2 }]]
        set x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ 0 {*}[lmap leaf $leaf_list { lindex $leaf 0 }]] / double([llength $leaf_list])}]]}]
        set y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ 0 {*}[lmap leaf $leaf_list { lindex $leaf 1 }]] / double([llength $leaf_list])}]]}]
        lappend left [list $arrival $x $y $leaf_list]
    }
    global arrival_span
    set arrival_span [list [tcl::mathfunc::min {*}[lmap gate $left { lindex $gate 0 }]] [tcl::mathfunc::max {*}[lmap gate $left { lindex $gate 0 }]] [llength $left] [dict size $leaves]]
    set flops {}
    lassign [[lindex $elements 0 0] getLocation] at_x at_y
    while {[llength $left]} {
        set latest [tcl::mathfunc::max {*}[lmap gate $left { lindex $gate 0 }]]
        set best -1
        set best_distance 0
        set index 0
        foreach gate $left {
            lassign $gate arrival x y
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            if {$arrival >= $latest - 2.0 && ($best < 0 || $distance < $best_distance)} { set best $index; set best_distance $distance }
            incr index
        }
        set leaf_list [lindex $left $best 3]
        set left [lreplace $left $best $best]
        foreach leaf [nearest_first $leaf_list $at_x $at_y] {
            lassign $leaf at_x at_y arrival members
            foreach element $members { lappend flops {*}$element }
        }
    }
    return $flops
}

set moved 0
set links_before 0
set links_after 0
for {set chain 0} {$chain < 8} {incr chain} {
    # CURRENT ORDER
    set flops {}
    set loads [si_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set path_buffers {}
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        lappend flops $inst
        set loads [si_loads [[$inst findITerm QN] getNet]]
    }
    if {[llength $loads] > 1} { error "scan_reorder: chain $chain forks after [[lindex $flops end] getName]" }
    set inner_buffers $path_buffers

    # ELEMENTS
    # A synchroniser moves as one element. The first and the last element stay in place.
    set elements {}
    set index 0
    while {$index < [llength $flops]} {
        set inst [lindex $flops $index]
        set length [expr {[sync_first $inst] ? [llength [sync_group $inst]] : 1}]
        lappend elements [lrange $flops $index [expr {$index + $length - 1}]]
        incr index $length
    }
    if {[llength $elements] > 2} {
        set middle [arrival_ordered [lrange $elements 1 end-1]]
        set order [concat [lindex $elements 0] $middle [lindex $elements end]]
    } else {
        set order $flops
    }
    if {[lsort $order] ne [lsort $flops]} { error "scan_reorder: chain $chain changed its flops" }

    # RESTITCH
    for {set k 1} {$k < [llength $order]} {incr k} {
        set inst [lindex $order $k]
        set previous [lindex $order [expr {$k - 1}]]
        if {[clock_net [lindex $flops $k]] ne [clock_net [lindex $flops [expr {$k - 1}]]]} { incr links_before }
        if {[clock_net $inst] ne [clock_net $previous]} { incr links_after }
        set previous_net [[$previous findITerm QN] getNet]
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous_net} {
            $si disconnect
            $si connect $previous_net
            incr moved
        }
    }

    # UNLOADED BUFFERS
    # Buffers that only fed moved scan inputs now drive nothing, and go, the last of a string first.
    set removed 1
    while {$removed} {
        set removed 0
        foreach buffer [lsort -unique $inner_buffers] {
            if {[info exists gone($buffer)]} continue
            set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
            if {$output ne "" && $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
            if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
            set gone($buffer) 1
            odb::dbInst_destroy $buffer
            set removed 1
        }
    }
    puts [format "scan_reorder: chain %d, %d flops, %d gates and %d leaves, gate arrivals at FF %.1f to %.1f ps" \
        $chain [llength $order] [lindex $arrival_span 2] [lindex $arrival_span 3] [lindex $arrival_span 0] [lindex $arrival_span 1]]
}
set spares 0
foreach inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { incr spares } }
puts "scan_reorder: $spares spare cells left off the chains"
puts "scan_reorder: $moved scan inputs moved, links between clock nets $links_before before and $links_after after, [array size gone] buffers removed"
