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
# The die is 1.4:1 around the core. Side margins of 2.16 um and a bottom margin of six rows keep the rows on
# the platform's track patterns and give the edge pins room outside the memories on the core edge. The top
# edge has no pins, so the top margin takes what the ratio leaves.
set die_aspect 1.4
set side_margin 2.16
set bottom_margin 1.62
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {round(1000 * $die_width / $die_aspect) / 1000.0}]
if {$die_height - $core_height - $bottom_margin < 1.0} {
    error [format "floorplan: a %.3f um die leaves the core no top margin" $die_height]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $bottom_margin [expr {$side_margin + $core_width}] [expr {$bottom_margin + $core_height}]]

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
