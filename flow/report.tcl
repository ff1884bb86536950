proc report_stage {stage} {
    global out_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement

    set cells 0
    set slvt 0
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            set fixed_area [expr {$fixed_area + $area}]
            continue
        }
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set figures [open $out_dir/reports/${stage}_figures.txt w]
    puts $figures [format "cells %d" $cells]
    puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $figures [format "cell_area_um2 %.1f" $cell_area]
    puts $figures [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
    puts $figures [format "wns_ps %.1f" [worst_slack -max]]
    puts $figures [format "tns_ps %.1f" [total_negative_slack -max]]
    puts $figures [format "hold_ps %.1f" [worst_slack -min]]
    close $figures

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out_dir/reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/${stage}_electrical.txt
    check_setup -verbose > $out_dir/reports/${stage}_check_setup.txt
    puts "report: [read [open $out_dir/reports/${stage}_figures.txt]]"
}
