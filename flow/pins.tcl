# PINS
proc names {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $found]
}

# Downlink carriers on the west edge below the alignment memories, carrier 0 above carrier 1
set west_top [expr {$align_bottom - 1.0}]
set west_bottom [expr {$core_bottom + 1.0}]
set west_middle [expr {($west_top + $west_bottom) / 2}]
set_io_pin_constraint -pin_names [names {dl0_*}] -region left:$west_middle-$west_top -group -order
set_io_pin_constraint -pin_names [names {dl1_*}] -region left:$west_bottom-$west_middle -group -order

# Uplink on the east edge below the lane memory row, input above output
set east_top [expr {$lane_row_bottom - 1.0}]
set east_bottom [expr {$core_bottom + 1.0}]
set east_middle [expr {($east_top + $east_bottom) / 2}]
set_io_pin_constraint -pin_names [names {ul_in_*}] -region right:$east_middle-$east_top -group -order
set_io_pin_constraint -pin_names [names {ul_out_*}] -region right:$east_bottom-$east_middle -group -order

# South edge from west to east with scan inputs and test controls, core clock and reset, ring and interrupt, ring clock and reset, scan outputs
set width [expr {$core_right - $core_left}]
proc south {from to} {
    upvar core_left left width width
    return bottom:[expr {$left + $from * $width}]-[expr {$left + $to * $width}]
}
set_io_pin_constraint -pin_names [names {scan_in* scan_en test_mode clk_scan}] -region [south 0.05 0.22] -group -order
set_io_pin_constraint -pin_names [names {clk_core rst_core_n}] -region [south 0.30 0.40] -group -order
set_io_pin_constraint -pin_names [names {ring_in_* ring_out_* irq_divergence}] -region [south 0.45 0.75] -group -order
set_io_pin_constraint -pin_names [names {clk_ring rst_ring_n}] -region [south 0.75 0.82] -group -order
set_io_pin_constraint -pin_names [names {scan_out*}] -region [south 0.85 0.95] -group -order

place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -corner_avoidance 2.0
