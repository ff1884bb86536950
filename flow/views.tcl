set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(PIMC_BACKEND_OUT)
set views_dir $::env(PIMC_VIEWS_OUT)
set corner $::env(PIMC_VIEW_CORNER)
set_thread_count $::env(PIMC_THREADS)

# ONE CORNER A SESSION
# With several corners loaded, a written timing view takes the slow clock-to-output at the fast corner too,
# which would hide hold misses at the top level.
set code [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                      SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $out_dir/final.odb

# TIMING
# The constraints are the mode's own, at the grade's core period, without the input driving cell, because the top
# level drives the ports with its own cells and a driver in the view would be counted twice.
set ::clock_tree_built 1
read_sdc $::env(PIMC_VIEW_SDC)
source [file dirname [info script]]/rc.tcl
# The parasitics are the hand-off's, extracted as sign-off extracts them.
read_spef $views_dir/pimc.spef
set_propagated_clock [all_clocks]
if {[info exists ::env(PIMC_VIEWS_HOOK)]} { source $::env(PIMC_VIEWS_HOOK) }
set name $::env(PIMC_VIEW_NAME)
report_checks -path_delay min_max -format end > $views_dir/$name.checks.txt
write_timing_model -library_name $name -cell_name pimc $views_dir/$name.lib

# ABSTRACT
# Written once, from one functional slow session, with every layer in use blocked over the whole block. The M7
# block is then cut open along the reserved tracks.
if {$::env(PIMC_VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pimc_blocked.lef
}
