source [file dirname [info script]]/../flow/corners.tcl
set eco_dir $::env(PIMC_ECO_OUT)
set phase $::env(PIMC_ECO_PHASE)

# LAYOUT
# The start is release 1.2's final database, the ECO its spliced DEF.
if {$phase eq "start"} {
    read_db $out_dir/final.odb
    set spef $out_dir/final.spef
} else {
    read_def $eco_dir/final.def
    set spef $eco_dir/final.spef
}
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
set block [ord::get_db_block]

if {$phase eq "eco"} {
    # A DEF carries no dont_touch, so the unused spares and the tie nets get theirs back as the spare stage
    # set them. Spare flops stay free, and a spare of the table is logic.
    set used [dict create]
    foreach line [lrange [split [string trim [read [open $eco_dir/spares_used.csv]]] "\n"] 1 end] {
        dict set used [lindex [split $line ,] 0] 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && ![dict exists $used $name] && ![string match *_flop $name]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    check_placement -verbose
    check_antennas -report_file $eco_dir/antenna.rpt
    detailed_route -check_only -output_drc $eco_dir/final_drc.rpt -verbose 1
    write_db $eco_dir/final.odb
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco_dir/final.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# TIMING
set report [open $eco_dir/timing_$phase.txt w]
foreach scene {slow fast shift_slow shift_fast} {
    puts $report [format "%s setup %.1f ps hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# ECO PATHS
# Setup and hold through the ECO's registers and read-back ends, at SS and FF.
set ends {}
foreach name {spare_3_0_flop spare_4_0_flop {u_regfile.acc_rdata[0]$_SDFFE_PP0P_} {u_regfile.acc_rdata[1]$_SDFFE_PP0P_}
              {u_regfile.acc_rdata[5]$_SDFFE_PP0P_} {u_rescue.ckpt_count[3]$_SDFFE_PP0P_}
              {u_ring_node.u_irq_sync.stage[0]$_SDFF_PP0_}} {
    set inst [$block findInst $name]
    foreach pin {D SI} {
        if {[$inst findITerm $pin] ne "NULL"} { lappend ends [get_pins -of_objects [get_cells [list $name]] -filter "name == $pin"] }
    }
}
foreach end $ends {
    foreach {scene check} {slow max fast min shift_slow max shift_fast min} {
        set path [lindex [find_timing_paths -to $end -path_delay $check -scene $scene] 0]
        if {$path eq ""} { puts $report "path [get_full_name $end] $scene $check none"; continue }
        puts $report [format "path %s %s %s slack %.1f ps" [get_full_name $end] $scene $check [get_property $path slack]]
    }
}

# CLOCK LEAVES
# Worst slew at the sinks and the spread of their arrivals on the two leaves that take the new flops, late
# arrivals for SS and early ones for FF.
foreach leaf {clknet_leaf_86__0938_ clknet_leaf_60__0938_} {
    set slews {}
    set late {}
    set early {}
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        lappend slews [get_property $pin slew_max]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set slews [lsort -real $slews]
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts $report [format "leaf %s sinks %d slew %.1f ps skew_ss %.1f ps skew_ff %.1f ps" $leaf [llength $slews] \
        [lindex $slews end] [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $early end] - [lindex $early 0]}]]
}
close $report
puts [read [open $eco_dir/timing_$phase.txt]]
