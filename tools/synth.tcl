# Usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS [NAME=VALUE ...]
lassign $argv top file_list sdc_file out_dir threads
set params [lrange $argv 5 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and tie cells. SLVT is offered for late paths.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_64x64.lef]

# CELL CHOICE
# DFFHQx4 and the negative-edge Q flop have no scan twin, so every register must map to a DFFHQN that the scan swap can replace.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones stay, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimised across module borders and then grouped back into its modules, so the flat netlist's instance names give each cell's unit.
set_keep_hierarchy -all -across
set_flatten_separator .

# READ AND CONSTRAIN
set lines [split [string trim [read [open $file_list]]] "\n"]
set rtl_args {}
foreach p $params { lappend rtl_args -parameter $p }
read_rtl -top $top {*}$rtl_args {*}$lines
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# REPORTS
file mkdir $out_dir/reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_wns > $out_dir/reports/wns.txt

write_netlist -flat $out_dir/pimc.v
