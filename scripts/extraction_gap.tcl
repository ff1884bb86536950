source [file dirname [info script]]/../flow/corners.tcl
proc fail {message} {
    puts "extraction_gap: FAIL $message"
    exit 1
}
foreach name {GAP_DB GAP_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
read_db $::env(GAP_DB)
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
file mkdir $::env(GAP_OUT)

# PARASITICS
# As the ECO stage extracts before its hold repair, unless GAP_SPEF names a file to time instead.
if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
    if {![file exists $::env(GAP_SPEF)]} { fail "no parasitics at $::env(GAP_SPEF)" }
    read_spef $::env(GAP_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(GAP_OUT)/extracted.spef
    read_spef $::env(GAP_OUT)/extracted.spef
}

# HOLD SLACK BY END
# One line for every hold end of each scene, slack in ps.
set stream [open $::env(GAP_OUT)/hold.tsv w]
foreach {scene mode corner} {slow func SS fast func FF shift_slow shift SS shift_fast shift FF} {
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
        puts $stream [join [list end $mode $corner [format %.4f [expr {[$end slack] * 1e12}]] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
        incr count
    }
    if {$count == 0} { fail "no hold ends in scene $scene" }
    puts $stream [join [list worst $mode $corner [format %.4f [worst_slack -min -scene $scene]]] \t]
    puts "extraction_gap: $count hold ends in $mode $corner, worst [format %.2f [worst_slack -min -scene $scene]] ps"
}
close $stream
puts "extraction_gap: wrote $::env(GAP_OUT)/hold.tsv"
