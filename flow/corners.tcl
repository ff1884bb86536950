set platform $::env(FLOW_HOME)/platforms/asap7
set place_dir $::env(PIMC_OUT)
set out_dir $::env(PIMC_BACKEND_OUT)
set flow_dir [file dirname [info script]]
set_thread_count $::env(PIMC_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# SLOW AND FAST CORNERS
# The memories have one typical view, which stands in at both corners.
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                          OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                          SEQ_${vt}_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# CELLS THE FLOW MAY ADD
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDFL* DHL* DLL*}

# SHIFT MODE
# Repair and reports time both modes at once. The functional constraints must be read with -mode func first,
# and the shift mode gets scenes of its own before its constraints, so that its port budgets follow the tree.
proc read_modes {flow_dir} {
    read_sdc -mode func $flow_dir/pimc_func.sdc
    set_mode func
    # Repair times scan_en as a free input, so that shift paths get hold repair.
    unset_case_analysis [get_ports scan_en]
    set_mode shift
    foreach {scene code} {shift_slow SS shift_fast FF} {
        set libraries [lmap library [get_libs *_${code}_*] { get_name $library }]
        define_scene $scene -mode shift -liberty [concat $libraries fakeram7_256x32 fakeregfile_64x64]
    }
    read_sdc -mode shift $flow_dir/pimc_shift.sdc
    set_mode func
}

# FENCED UNITS
source [file dirname [info script]]/region_cells.tcl
