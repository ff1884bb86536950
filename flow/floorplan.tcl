source [file dirname [info script]]/setup.tcl

read_verilog $::env(PIMC_NETLIST)
link_design pimc
read_sdc [file dirname [info script]]/pimc_func.sdc
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the synthesised cells and the macros at CORE_UTILISATION, with a width to height of CORE_ASPECT.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.270
set core_target [expr {($cell_area + $macro_area) / $::env(CORE_UTILISATION)}]
set core_width [expr {$site_width * round(sqrt($core_target * $::env(CORE_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $::env(CORE_ASPECT) / $row_height)}]
# A margin of eight rows keeps the rows on the platform's M2 track pattern and gives the edge pins room
# outside the memories that sit on the core edge.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl
source [file dirname [info script]]/m7_tracks.tcl

# MACROS
source [file dirname [info script]]/macros.tcl

# TAPS
# The halo keeps rows 1 um off every macro, and row pieces under 14 um are dropped because they would get no tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0

# PINS
source [file dirname [info script]]/pins.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
