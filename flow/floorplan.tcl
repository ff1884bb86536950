source [file dirname [info script]]/setup.tcl

read_verilog $::env(PIMC_NETLIST)
link_design pimc
read_sdc [file dirname [info script]]/pimc_func.sdc
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The chip holds the outline of release 1.2, whose core came from the synthesised cells and the macros at 54% and
# a width to height of 1.4, with a 1.4:1 die around it. The outline and the pins placed from it therefore stay
# as they are, and the netlist's starting utilisation at that outline is printed for the record.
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
lassign $::env(PIMC_DIE) die_width die_height
lassign $::env(PIMC_CORE) side_margin bottom_margin core_width core_height
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
