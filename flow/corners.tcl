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
