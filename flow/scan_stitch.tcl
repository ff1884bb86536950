# SCAN STITCH
# Eight chains by location. The ring flops make the last chain and the core flops are cut into seven strips by x.
# Each strip runs up its west half and down its east half, so it starts and ends near the south scan pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

source [file dirname [info script]]/scan_lib.tcl

flop_domains $block

# SYNCHRONISER GROUPS
# The stages of each synchroniser stay together and in order, so every stage but the last feeds only the next stage.
# Spare cells (spare_*) are never stitched.
set elements {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {![info exists domain($inst)]} { error "scan_stitch: [$inst getName] is reached by neither clk_core nor clk_ring" }
    if {[sync_first $inst]} {
        set group [sync_group $inst]
        foreach stage $group { set grouped($stage) 1 }
        lappend elements $group
        puts "scan_stitch: synchroniser of [llength $group] stages from [$inst getName]"
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] && ![info exists grouped($inst)]} {
        lappend elements [list $inst]
    }
}
set core_elements {}
set ring_elements {}
foreach element $elements {
    if {$domain([lindex $element 0]) eq "ring"} { lappend ring_elements $element } else { lappend core_elements $element }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders elements up the west half of a strip and down its east half, each element taken at its first flop.
# Neighbours on different clock-gate branches arrive up to 70 ps apart and each such link needs hold cells, so
# the elements of one gate follow each other, gates in the order in which the path first meets them.
proc u_order {elements} {
    set by_x [lsort -integer -index 1 [lmap element $elements { list $element [lindex [centre [lindex $element 0]] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lmap item [lrange $by_x 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0 0]] 1] }]]
    set east [lsort -integer -decreasing -index 1 [lmap item [lrange $by_x $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0 0]] 1] }]]
    return [clock_grouped [lmap item [concat $west $east] { lindex $item 0 }]]
}

# CHAIN ORDER
set by_x [lmap item [lsort -integer -index 1 [lmap element $core_elements { list $element [lindex [centre [lindex $element 0]] 0] }]] { lindex $item 0 }]
set strips [expr {$chains - 1}]
set order {}
for {set chain 0} {$chain < $strips} {incr chain} {
    set from [expr {$chain * [llength $by_x] / $strips}]
    set to [expr {($chain + 1) * [llength $by_x] / $strips - 1}]
    lappend order [u_order [lrange $by_x $from $to]]
}
lappend order [u_order $ring_elements]

# STITCH
set report [open $out_dir/reports/scan_chains.txt w]
puts $report "chain domain length first last"
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]

    # The chain ends on its flop nearest the scan_out pin. Grouped by clock gate, a chain's last flops could
    # otherwise lie in the lanes at the north edge, across the die from the south scan pins.
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest -1
    set nearest_distance 0
    for {set k 0} {$k < [llength $flops]} {incr k} {
        set inst [lindex $flops $k]
        if {[info exists grouped($inst)]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
            set nearest $k
            set nearest_distance $distance
        }
    }
    if {$nearest >= 0} {
        set flops [concat [lreplace $flops $nearest $nearest] [list [lindex $flops $nearest]]]
    }

    # A first stage with no later stage of its own moves from the end of the chain to its start.
    if {[sync_first [lindex $flops end]] && [llength $flops] > 1} {
        set flops [concat [list [lindex $flops end]] [lrange $flops 0 end-1]]
    }
    if {[sync_first [lindex $flops end]]} { error "scan_stitch: chain $chain can only end on a synchroniser first stage" }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $output
        }
        set previous $output
    }

    # The RTL ties scan_out low, so the tie net loses the port and its now unread driver goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] > 0} break
        set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
        odb::dbNet_destroy $tied
        set tied NULL
        foreach driver $drivers {
            set upstream {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend upstream [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
            if {[llength $upstream] == 1} { set tied [lindex $upstream 0] }
        }
    }

    puts $report [format "%d %s %d %s %s" $chain $domain([lindex $flops 0]) [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan_stitch: chain %d, %s, %d flops" $chain $domain([lindex $flops 0]) [llength $flops]]
}
close $report
