set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]/../flow
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

# LIBRARIES AT SS
# Sign-off times the clock gates from its own copy of the sequential views, which PATHS_SEQ_DIR names.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set seq_dir $platform/lib/NLDM
if {[info exists ::env(PATHS_SEQ_DIR)]} { set seq_dir $::env(PATHS_SEQ_DIR) }
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(PATHS_MACRO_LIBS)/fakeram7_256x32.lib
read_liberty $::env(PATHS_MACRO_LIBS)/fakeregfile_64x64.lib

# LAYOUT AND PARASITICS
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $flow_dir/pimc_func.sdc
read_spef $::env(PATHS_SPEF)
# The two clocks are asynchronous and bounded by set_max_delay, which this warning repeats in every report.
suppress_message STA 1010

# WORST PATHS
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields $fields -format json > $out_dir/worst.json

# NAMED PATH
# PATHS_FROM and PATHS_TO name the flops of one path to follow in both layouts, and each pin of PATHS_THROUGH
# gives one more report of that path through the pin.
# Register names are given as the netlist spells them, brackets unescaped.
proc named_pin {name pin} {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
    if {[llength $found] != 1} { error "path_report: no pin $name/$pin" }
    return $found
}
if {[info exists ::env(PATHS_FROM)]} {
    set from [named_pin $::env(PATHS_FROM) CLK]
    set to [named_pin $::env(PATHS_TO) D]
    report_checks -path_delay max -from $from -to $to -fields $fields -format json > $out_dir/named.json
    report_checks -path_delay max -from $from -to $to -fields $fields -digits 4 > $out_dir/named.rpt
    set index 0
    foreach through [expr {[info exists ::env(PATHS_THROUGH)] ? $::env(PATHS_THROUGH) : {}}] {
        incr index
        set pin [named_pin [file dirname $through] [file tail $through]]
        report_checks -path_delay max -from $from -through $pin -to $to -fields $fields -format json \
            > $out_dir/named_$index.json
    }
}

# NEAR-CRITICAL ENDS
# The worst path to each of the worst clk_core ends, for the split of each end's change into clock and data.
report_checks -path_delay max -path_group clk_core -group_path_count 2000 -endpoint_path_count 1 \
    -format json > $out_dir/ends.json

# ENDPOINT SLACKS
# The setup slack at every flop's data pin, so that the two layouts can be compared end by end.
set slacks [open $out_dir/endpoints.tsv w]
foreach pin [get_pins -hierarchical */D] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} continue
    puts $slacks "[get_full_name $pin]\t$slack"
}
close $slacks
puts "path_report: wrote $out_dir"
