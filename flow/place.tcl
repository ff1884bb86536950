source [file dirname [info script]]/setup.tcl
read_db $out_dir/dft.odb
read_sdc [file dirname [info script]]/pimc_func.sdc
# The flow times scan_en as a free input, so that shift paths get hold repair and the enable gets a buffer tree.
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $out_dir/reports

# UNIT REGIONS
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/region_cells.tcl

# GLOBAL PLACEMENT
# Timing-driven placement keeps none of its own buffers and sizes. Kept, they were about 4,600 cells that the
# repair after it mostly did not need.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
source [file dirname [info script]]/restore_pairs.tcl

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/spares.tcl

# REPAIR
# The tool setup may add settings of its own for this stage.
set setup_repair_options {}
if {[info exists ::env(PIMC_PLACE_HOOK)]} { source $::env(PIMC_PLACE_HOOK) }
# The fanout bound makes repair build scan_en and the other wide nets as buffer trees. At 32 it also split
# some 1,000 ordinary nets that met timing.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 {*}$setup_repair_options
join_region_groups
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
source [file dirname [info script]]/report.tcl
report_stage place

write_db $out_dir/place.odb
write_def $out_dir/place.def
