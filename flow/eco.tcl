source [file dirname [info script]]/corners.tcl
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# CLOCK SLEW AT SS
# The tree is built for 30 ps at the timer's corner, but a few long trunk nets of the gated trees still come
# close to 60 ps at SS once routed. The driver of every clock net whose slowest load is over the aim is
# sized up, which keeps the branches balanced where a new buffer would delay one of them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_route.spef
read_spef $out_dir/eco_route.spef
set aim 54.0
set larger {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    set outputs [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {$worst <= $aim || [llength $outputs] != 1} continue
    set driver [$block findInst [get_full_name [get_cells -of_objects [lindex $outputs 0]]]]
    set master [[$driver getMaster] getName]
    set step [lsearch -exact $larger $master]
    if {$step < 0 || $step == [llength $larger] - 1} {
        puts [format "eco: %s has %.1f ps at SS behind %s, which has no larger size" [$net getName] $worst $master]
        continue
    }
    set bigger [lindex $larger [expr {$step + 1}]]
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    lappend resized [$driver getName]
    puts [format "eco: %s %.1f ps at SS, %s from %s to %s" [$net getName] $worst [$driver getName] $master $bigger]
}
puts "eco: [llength $resized] clock drivers sized up"

# LEGALISE AND ROUTE AGAIN
# Fillers make room for the larger cells, and the nets of every cell that moved are routed again.
if {[llength $resized] > 0} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    remove_fillers
    global_route -start_incremental
    join_region_groups
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] && $name ni $resized} continue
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

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
