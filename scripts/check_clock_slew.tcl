set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design $::env(CLOCK_SLEW_DESIGN)
set sdc_file $::env(CLOCK_SLEW_SDC)
set mode [expr {[info exists ::env(CLOCK_SLEW_MODE)] ? $::env(CLOCK_SLEW_MODE) : [file rootname [file tail $sdc_file]]}]
set corner [expr {[info exists ::env(CLOCK_SLEW_CORNER)] ? $::env(CLOCK_SLEW_CORNER) : "slow"}]
set estimate [expr {[info exists ::env(CLOCK_SLEW_ESTIMATE)] && $::env(CLOCK_SLEW_ESTIMATE)}]
set check_name "clock_slew_${mode}_$corner"

proc finish {passed figure} {
    global check_name
    puts "CHECK $check_name: [expr {$passed ? {PASS} : {FAIL}}] $figure"
    exit [expr {$passed ? 0 : 1}]
}

# LIBRARIES
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} { finish 0 "unknown corner $corner" }
set code [dict get $corner_codes $corner]
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                      SEQ_${vt}_${code}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
# The memories have a typical view only, which stands in at every corner.
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_verilog $design
    link_design [expr {[info exists ::env(CLOCK_SLEW_TOP)] ? $::env(CLOCK_SLEW_TOP) : "pimc"}]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# Without parasitics the check would pass on pin loads alone, so a missing SPEF fails unless estimates are asked for.
if {$estimate} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {[info exists ::env(CLOCK_SLEW_SPEF)] && [file exists $::env(CLOCK_SLEW_SPEF)]} {
    read_spef $::env(CLOCK_SLEW_SPEF)
    set parasitics "SPEF"
} else {
    finish 0 "no SPEF for mode $mode at corner $corner"
}

# LIMIT
# Take the SDC's clock-path max_transition where it sets one, else the 60 ps usual for this kit.
set limit 60.0
set limit_source "default"
set sdc_channel [open $sdc_file]
foreach line [split [read $sdc_channel] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [string match *-clock_path* $words]} {
        foreach word $words {
            if {[string is double -strict $word]} {
                set limit [expr {double($word)}]
                set limit_source "SDC"
            }
        }
    }
}
close $sdc_channel

# CLOCK NETWORK PINS
# Walk from each clock's source through every net to the loads, and on through every combinational cell (tree
# buffers, inverters, the clock muxes) and through clock gates from CLK to GCLK. Flops, latches and macros end a
# branch. The timer's own clock flag marks only the sinks, so it cannot be used for the tree.
proc driven_nets {object} {
    set nets [get_nets -quiet -of_objects $object]
    if {$nets ne "" && $nets ne "NULL"} { return $nets }
    # The timer gives no net for a top port, so the port's net is found by name in the database.
    set bterm [[ord::get_db_block] findBTerm [get_full_name $object]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
    return [get_nets -quiet [[$bterm getNet] getName]]
}

set pins {}
set seen [dict create]
set frontier {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend frontier $source }
}
while {[llength $frontier] > 0} {
    set driver [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach net [driven_nets $driver] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set name [get_full_name $load]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend pins $load
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} {
                if {[get_property $load lib_pin_name] ne "CLK"} continue
            } elseif {[get_property $load is_register_clock] || [regexp {^(DFF|SDF|DHL|DLL)} $master]
                      || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                set output_name [get_full_name $output]
                if {[dict exists $seen $output_name]} continue
                dict set seen $output_name 1
                lappend pins $output
                lappend frontier $output
            }
        }
    }
}
if {[llength $pins] == 0} { finish 0 "no clock network found in mode $mode" }

# SLEWS
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "clock slew: %s %.1f ps" {*}$item]
}

set figure [format "worst %.1f ps at %s, limit %.0f ps (%s), %d of %d clock pins over, %s" \
    $worst $worst_pin $limit $limit_source [llength $over] [llength $pins] $parasitics]
finish [expr {[llength $over] == 0}] $figure
