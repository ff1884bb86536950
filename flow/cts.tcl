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
# Registers behind different clock gates of clk_core exchange data with little or no logic between them: the
# checkpoint copies and restores of the scalar unit and the regressor, and the lane-to-scalar transport. Each
# gate drives a subtree of its own, so 5% OCV on about 85 ps of uncommon clock path leaves a window of a few
# ps in which both directions meet the hold margin, and the builder may miss it (1,300 hold cells on the
# checkpoint copies in run 6). The checkpoint gate is hung on the net of the scalar unit's gate. Then each
# gate in turn gets the delay cell in front of it, or none, that leaves the fewest register ends under the
# hold margin at FF, as long as setup at SS loses no more than 5 ps.
set scalar_clock [[$block findInst u_engine.u_scalar_gate.u_icg] findITerm CLK]
set checkpoint_clock [[$block findInst u_engine.u_ckpt_gate.u_icg] findITerm CLK]
set scalar_net [$scalar_clock getNet]
if {[$checkpoint_clock getNet] ne $scalar_net} {
    puts "cts: checkpoint gate moved from [[$checkpoint_clock getNet] getName] to [$scalar_net getName]"
    $checkpoint_clock disconnect
    $checkpoint_clock connect $scalar_net
}
set register_ends [get_pins -hierarchical {*/D */SI}]
proc ends_under_margin {pins} {
    estimate_parasitics -placement
    set count 0
    foreach pin $pins { if {[get_property $pin slack_min] < 10} { incr count } }
    return $count
}
set dbu [$block getDbUnitsPerMicron]
foreach gate {u_engine.u_ckpt_gate.u_icg u_engine.g_lane_gate[0].u_gate.u_icg u_engine.g_lane_gate[1].u_gate.u_icg
              u_engine.g_lane_gate[2].u_gate.u_icg u_basis.u_gate.u_icg} {
    set gate_pin [get_pins $gate/CLK]
    set gate_box [[$block findInst $gate] getBBox]
    set gate_location [list [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}]]
    set best_cell none
    set best_count [ends_under_margin $register_ends]
    set start_count $best_count
    set start_setup [worst_slack -max]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        set delay [insert_buffer -buffer_cell $cell -load_pins $gate_pin -location $gate_location \
            -buffer_name gate_clock_delay -net_name gate_clock_delayed]
        set count [ends_under_margin $register_ends]
        if {$count < $best_count && [worst_slack -max] >= $start_setup - 5} { set best_count $count; set best_cell $cell }
        remove_buffers $delay
    }
    if {$best_cell ne "none"} {
        insert_buffer -buffer_cell $best_cell -load_pins $gate_pin -location $gate_location \
            -buffer_name gate_clock_delay -net_name gate_clock_delayed
    }
    puts "cts: $gate behind $best_cell, register ends under 10 ps from $start_count to $best_count"
}
source $flow_dir/scan_reorder.tcl

# BOTH MODES ON THE TREE
# Port budgets are read again against the built tree. In shift mode clk_scan drives the short ring tree and the
# core tree together, so ring-to-core paths, which are crossings in functional mode, get a hold check there.
set ::clock_tree_built 1
read_modes $flow_dir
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
