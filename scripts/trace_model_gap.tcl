# Usage: make model-gap, which runs this once for each step in the router and last in OpenSTA
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(PIMC_BACKEND_OUT)
set views_dir $::env(PIMC_VIEWS_OUT)
set signoff_dir $::env(TRACE_SIGNOFF)
set work $::env(TRACE_WORK)
set steps $::env(TRACE_STEPS)
set end_pin $::env(TRACE_END)
set label [lindex $steps end]
if {[info exists ::env(TRACE_LABEL)]} { set label $::env(TRACE_LABEL) }
set_thread_count $::env(PIMC_THREADS)
file mkdir $work

proc fail {message} {
    puts "trace: $::label FAIL $message"
    exit 1
}
proc step {name} { expr {$name in $::steps} }

# CELLS AND MEMORIES
# The model session reads the LVT and SLVT cells and the kit's memory views. Sign-off reads RVT too, its
# sequential cells without the clock gates' enable condition, and the project's memory views.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set vts [expr {[step cells] ? {RVT LVT SLVT} : {LVT SLVT}}]
foreach vt $vts {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
    set name asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    if {[step cells]} {
        set stream [open $platform/lib/NLDM/$name]
        set text [read $stream]
        close $stream
        if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} { fail "no clock gate condition in $name" }
        set stream [open $work/$name w]
        puts -nonewline $stream $text
        close $stream
        read_liberty $work/$name
    } else {
        read_liberty $platform/lib/NLDM/$name
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64} {
    if {[step memories]} {
        read_liberty $::env(PIMC_OUT)/lib/$macro.lib
    } else {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# LAYOUT
if {[step def]} {
    read_def $out_dir/final.def
} else {
    read_db $out_dir/final.odb
}

# CONSTRAINTS AND PARASITICS
# The model session reads the SDC before the hand-off's parasitics. Sign-off reads its own extraction before
# and again after the SDC, whose port budgets ask for clock arrivals.
set spef $views_dir/pimc.spef
if {[step router_rc]} { set spef $out_dir/final.spef }
if {[step parasitics]} { set spef $signoff_dir/parasitics/SS.spef }
if {![file exists $spef]} { fail "no parasitics at $spef" }
if {[step order]} { read_spef $spef }
set ::clock_tree_built 1
if {[step driver]} {
    read_sdc $root/flow/pimc_func.sdc
} else {
    read_sdc $views_dir/pimc_views_func.sdc
}
source $root/flow/rc.tcl
read_spef $spef
set_propagated_clock [all_clocks]
if {![step nohook] && [info exists ::env(PIMC_VIEWS_HOOK)]} { source $::env(PIMC_VIEWS_HOOK) }
if {[step analysis]} {
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
}
if {[step underated]} { unset_timing_derate }

# THE END
set_cmd_units -time ps
set pins [get_pins -quiet $end_pin]
if {[llength $pins] != 1} { fail "no single pin $end_pin" }
set report $work/$label.rpt
report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3 > $report
set stream [open $report]
set text [read $stream]
close $stream
set figures {}
foreach {key pattern} {
    arrival   {(-?[\d.]+)\s+data arrival time}
    crpr      {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism}
    uncertain {(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty}
    setup     {(-?[\d.]+)\s+-?[\d.]+\s+library setup time}
    slack     {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)}
} {
    if {![regexp -line $pattern $text -> value]} { fail "no $key in the path report of $end_pin" }
    dict set figures $key $value
}
puts [format "trace: %s slack %.3f arrival %.3f crpr %.3f uncertainty %.3f setup %.3f" $label \
    [dict get $figures slack] [dict get $figures arrival] [dict get $figures crpr] \
    [expr {-[dict get $figures uncertain]}] [expr {-[dict get $figures setup]}]]
