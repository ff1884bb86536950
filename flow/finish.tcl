source [file dirname [info script]]/corners.tcl
read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl

# SUPPLIES AND CHECKS
global_connect
check_placement -verbose
check_antennas -report_file $out_dir/reports/final_antenna.rpt

# FINAL VIEWS
# The database and DEF are written before extraction, which would drop the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
foreach scene {slow fast shift_slow shift_fast} {
    puts [format "final: %s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
