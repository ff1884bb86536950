source [file dirname [info script]]/corners.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
set block [ord::get_db_block]

# LAYERS
# Signals and clocks end at M7, whose track grid from the floorplan keeps every third track for the top level.
# M8 and M9 carry the supply grid only. M1 is left to the cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7

set hold_repair_options {}
set setup_repair_options {}
if {[info exists ::env(PIMC_ROUTE_HOOK)]} { source $::env(PIMC_ROUTE_HOOK) }

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
    puts [format "groute: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 {*}$setup_repair_options
unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 8 {*}$hold_repair_options
set_dont_use {HB*}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/route_congestion_repair.rpt

# GO OR STOP
# Detailed routing only starts on a global route without overflow and with timing nearly met, because the
# router spends most of the run on a layout that cannot close. global_route itself stops on overflow, and
# its congestion report holds one marker per overflowing tile.
estimate_parasitics -global_routing
set overflow 0
set report $out_dir/reports/route_congestion_repair.rpt
if {[file exists $report]} { set overflow [regexp -all {violation type} [read [open $report]]] }
set setup_ps [worst_slack -max]
set hold_ps [worst_slack -min]
set gate [open $out_dir/reports/groute_figures.txt w]
puts $gate [format "overflow_markers %d\nwns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" \
    $overflow $setup_ps [total_negative_slack -max] $hold_ps]
close $gate
puts "groute: [read [open $out_dir/reports/groute_figures.txt]]"
write_db $out_dir/groute.odb
if {$overflow > 0 || $setup_ps < -20 || $hold_ps < -10} {
    puts "groute: STOP overflow $overflow, setup $setup_ps ps, hold $hold_ps ps"
    exit 1
}

# FILL
# Fillers go in ahead of detailed routing, so that the router sees their rails and the final check reads the
# same cells as routing did. Gaps between SLVT cells need the SLVT fillers, whose implant matches.
set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/reports/route_antenna.rpt

write_db $out_dir/route.odb
write_def $out_dir/route.def
