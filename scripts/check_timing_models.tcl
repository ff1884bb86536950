# Usage: sta -no_splash -exit scripts/check_timing_models.tcl, with MODELS_ROLE harness or block (see runs/checks.rst)
set role $::env(MODELS_ROLE)
set mode $::env(MODELS_MODE)
set corner $::env(MODELS_CORNER)
set work $::env(MODELS_WORK)
set optimistic_ps $::env(MODELS_OPTIMISTIC_PS)
set pessimistic_ps $::env(MODELS_PESSIMISTIC_PS)
set label "timing_model_$::env(MODELS_NAME)"
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work

proc fail {message} {
    puts "CHECK $::label: FAIL $message"
    exit 1
}

# PORT GROUPS
# The groups of each mode's port budgets, with the clock that launches and captures them at the top level.
set groups [dict get {
    func {
        downlink_in  {clk_core input  {dl0_tdata* dl0_tvalid dl1_tdata* dl1_tvalid}}
        downlink_out {clk_core output {dl0_tready dl1_tready}}
        uplink_in    {clk_core input  {ul_in_tdata* ul_in_tvalid ul_out_tready}}
        uplink_out   {clk_core output {ul_in_tready ul_out_tdata* ul_out_tvalid}}
        ring_in      {clk_ring input  {ring_in_data* ring_in_frame}}
        ring_out     {clk_ring output {ring_out_data* ring_out_frame irq_divergence}}
    }
    shift {
        scan_in      {clk_scan input  {scan_in*}}
        scan_out     {clk_scan output {scan_out*}}
    }
} $mode]

# LIBRARIES
# The kit's clock gates qualify their clock arc with the enables, and OpenSTA then drops the arc under the
# shift mode's case analysis, so no flop behind a gate would be clocked. The sequential libraries are read
# from copies in the work folder without that condition.
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                      OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
    set name asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    set stream [open $platform/lib/NLDM/$name]
    set text [read $stream]
    close $stream
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$count} { fail "no clock gate arc with an enable condition in $name" }
    set stream [open $work/$name w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $work/$name
}

# The worst path from or to a pin, as {first-point arrival, last-point arrival, slack} in ps, or {} without one.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack eq "-INF"} { return {} }
    list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] $slack $points
}

# The latest (max) or earliest (min) arrival at a pin over both transitions. The worst path alone can take
# the other transition, because the capture flop's setup and hold times differ between a rising and a
# falling D, so each transition is timed apart and the extreme arrival kept.
proc extreme_arrival {side kind pin} {
    set best ""
    foreach edge {rise fall} {
        set found [worst $side -${edge}_$kind [get_pins_or_ports $pin]]
        if {![llength $found]} continue
        set at [arrival_at [lindex $found 3] $pin]
        if {$at eq ""} continue
        if {$best eq "" || ($side eq "max" && $at > $best) || ($side eq "min" && $at < $best)} { set best $at }
    }
    return $best
}

proc get_pins_or_ports {name} {
    set pins [get_pins -quiet $name]
    return [expr {[llength $pins] ? $pins : [get_ports $name]}]
}

proc arrival_at {points pin} {
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pin} { return [get_property $point arrival] }
    }
    return ""
}

# HARNESS
# The model is one cell between flops of the kit on the same clocks. Each input is driven by a flop and each
# output is captured by one. The output nets carry the block constraints' 5 fF.
if {$role eq "harness"} {
    read_liberty $::env(MODELS_LIB)
    set cell [get_lib_cells */pimc]
    if {![llength $cell]} { fail "no cell pimc in $::env(MODELS_LIB)" }
    set widths {}
    set directions {}
    set bits {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
            dict set widths $bus [expr {max($width, $index + 1)}]
            lappend bits [list $name [get_property $pin direction]]
        } else {
            dict set directions $name [get_property $pin direction]
        }
    }
    foreach {name direction} $directions {
        if {![dict exists $widths $name]} { lappend bits [list $name $direction] }
    }

    set clocks {clk_core clk_ring clk_scan}
    set lines [list "module harness ([join [concat $clocks test_mode scan_en] {, }]);"]
    foreach name [concat $clocks test_mode scan_en] { lappend lines "  input $name;" }
    dict for {bus width} $widths { lappend lines "  wire \[[expr {$width - 1}]:0\] $bus;" }
    set connect {}
    foreach name [dict keys $directions] {
        if {$name ni [concat $clocks test_mode scan_en] && ![dict exists $widths $name]} { lappend lines "  wire $name;" }
        lappend connect ".$name\($name\)"
    }
    set index 0
    set flops {}
    foreach bit $bits {
        lassign $bit name direction
        if {$name in [concat $clocks test_mode scan_en]} continue
        set clock ""
        dict for {group spec} $groups {
            lassign $spec group_clock group_direction patterns
            foreach pattern $patterns {
                if {[string match $pattern $name] && $direction eq $group_direction} { set clock $group_clock }
            }
        }
        if {$clock eq ""} { set clock clk_core }
        set flop "flop_$index"
        if {$direction eq "input"} {
            lappend lines "  DFFHQNx1_ASAP7_75t_L $flop (.CLK($clock), .D($name), .QN($name));"
        } else {
            lappend lines "  DFFHQNx1_ASAP7_75t_L $flop (.CLK($clock), .D($name), .QN());"
        }
        incr index
    }
    lappend lines "  pimc u_block ([join $connect {, }]);" "endmodule"
    set stream [open $work/harness.v w]
    puts $stream [join $lines \n]
    close $stream

    read_verilog $work/harness.v
    link_design harness

    # The clocks, uncertainty, case analysis and overall derates of the mode, as the top level would set them.
    # The model's delay arcs are written without the derates and its checks with them, so the top level's own
    # derates complete the clock-to-output times. Plain variables, such as the core period, come along.
    set sdc [open $::env(MODELS_SDC)]
    foreach line [split [read $sdc] \n] {
        if {[regexp {^set\s+\w+\s+[^\[$]+$} $line]} { eval $line }
        if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis)\s} $line]} { eval $line }
        if {[regexp {^set_timing_derate\s[^\[]*$} $line]} { eval $line }
    }
    close $sdc
    foreach bit $bits {
        lassign $bit name direction
        if {$direction eq "output" && ![string match clk_* $name]} { set_load 5 [get_nets $name] }
    }

    # The model holds the block's clock tree, whose insertion delay is counted only on a propagated clock.
    set_propagated_clock [all_clocks]
}

# ROUTED BLOCK
# The hand-off netlist and parasitics with the mode's constraints at one corner. Each input port takes the slew
# that the harness flop gives the model's pin, so both sides look up the same input transition.
if {$role eq "block"} {
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_verilog $::env(MODELS_NETLIST)
    link_design pimc
    read_spef $::env(MODELS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODELS_SDC)
    set_propagated_clock [all_clocks]
    set stream [open $work/harness_$mode.txt]
    set harness {}
    foreach line [split [read $stream] \n] {
        if {[llength $line] == 6} { dict set harness [lindex $line 2] [lindex $line 3] [lrange $line 4 5] }
    }
    close $stream
    dict for {pin values} $harness {
        if {[dict exists $values slew]} {
            lassign [dict get $values slew] rise fall
            set_input_transition -rise $rise [get_ports $pin]
            set_input_transition -fall $fall [get_ports $pin]
        }
    }
}

# MEASURES
# Inputs: the latest and the earliest arrival that the capture allows, taken as arrival plus setup slack and
# arrival minus hold slack. Outputs: the latest and earliest data arrival after the clock edge.
set results {}
set misses {}
dict for {group spec} $groups {
    lassign $spec clock direction patterns
    set ports {}
    foreach pattern $patterns {
        if {$role eq "harness"} {
            set found [get_pins -quiet u_block/$pattern]
        } else {
            set found [get_ports -quiet $pattern]
        }
        foreach port $found {
            if {[get_property $port direction] eq $direction} { lappend ports [get_name $port] }
        }
    }
    if {![llength $ports]} { fail "no $direction ports match $patterns in group $group" }
    foreach port $ports {
        set pin [expr {$role eq "harness" ? "u_block/$port" : $port}]
        if {$direction eq "input"} {
            if {$role eq "harness"} {
                set late [worst max -to [get_pins $pin]]
                set early [worst min -to [get_pins $pin]]
                if {[llength $late] && [llength $early]} {
                    set rise [get_property [get_pins $pin] slew_max_rise]
                    set fall [get_property [get_pins $pin] slew_max_fall]
                    lappend results [list $group $port slew $rise $fall]
                    lassign $late - at slack
                    set latest [expr {$at + $slack}]
                    lassign $early - at slack
                    set earliest [expr {$at - $slack}]
                }
            } else {
                set late [worst max -from [get_ports $port]]
                set early [worst min -from [get_ports $port]]
                if {[llength $late] && [llength $early]} {
                    lassign $late at - slack
                    set latest [expr {$at + $slack}]
                    lassign $early at - slack
                    set earliest [expr {$at - $slack}]
                }
            }
            if {![llength $late] || ![llength $early]} {
                lappend misses "$port has no constrained path at $pin"
                continue
            }
            lappend results [list $group $port setup $latest $earliest]
        } else {
            if {$role eq "harness"} {
                set latest [extreme_arrival max through $pin]
                set earliest [extreme_arrival min through $pin]
            } else {
                set latest [extreme_arrival max to $port]
                set earliest [extreme_arrival min to $port]
            }
            if {$latest eq "" || $earliest eq ""} {
                lappend misses "$port has no constrained path at $pin"
                continue
            }
            lappend results [list $group $port output $latest $earliest]
        }
    }
}

set stream [open $work/${role}_$mode.txt w]
foreach row $results { puts $stream [concat $role $row] }
close $stream
foreach miss [lrange $misses 0 9] { puts "timing_model: $role: $miss" }
if {[llength $misses]} { fail "[llength $misses] ports without a timed path in the $role" }
if {$role eq "harness"} {
    puts "timing_model: harness of [get_name [get_lib_cells */pimc]] timed, [llength $results] rows in $work/harness_$mode.txt"
    exit 0
}

# COMPARISON
# Per group the worst value of each side, and the most optimistic and most pessimistic difference of any one
# port. A model is optimistic where it allows a later or earlier input, or gives a narrower clock-to-output
# range, than the routed block.
set failed 0
set summary {}
dict for {group spec} $groups {
    foreach {kind names} {setup {latest_in earliest_in} output {clock_to_out_max clock_to_out_min}} {
        foreach column {0 1} {
            set sign [expr {($kind eq "setup") == ($column == 0) ? 1 : -1}]
            set optimism ""
            set pessimism ""
            set block_values {}
            set model_values {}
            foreach row $results {
                lassign $row row_group port row_kind late early
                if {$row_group ne $group || $row_kind ne $kind} continue
                if {![dict exists $harness $port $kind]} {
                    puts "timing_model: $port is timed in the block and not through the model"
                    incr failed
                    continue
                }
                set ours [lindex [list $late $early] $column]
                set theirs [lindex [dict get $harness $port $kind] $column]
                lappend block_values $ours
                lappend model_values $theirs
                set gap [expr {$sign * ($theirs - $ours)}]
                if {$optimism eq "" || $gap > [lindex $optimism 0]} { set optimism [list $gap $port] }
                if {$pessimism eq "" || -$gap > [lindex $pessimism 0]} { set pessimism [list [expr {-$gap}] $port] }
                if {$gap > $optimistic_ps || -$gap > $pessimistic_ps} { incr failed }
            }
            if {![llength $block_values]} continue
            set pick [expr {$column == 0 ? "max" : "min"}]
            if {$kind eq "setup"} { set pick [expr {$column == 0 ? "min" : "max"}] }
            set line [format "%-12s %-16s block %8.1f  model %8.1f  optimism %+5.1f (%s) to %+5.1f (%s) ps" \
                $group [lindex $names $column] [tcl::mathfunc::$pick {*}$block_values] [tcl::mathfunc::$pick {*}$model_values] \
                [expr {-[lindex $pessimism 0]}] [lindex $pessimism 1] [lindex $optimism 0] [lindex $optimism 1]]
            puts "timing_model: $line"
            lappend summary $line
        }
    }
}
set stream [open $work/compare_$mode.txt w]
puts $stream [join $summary \n]
close $stream
if {$failed} {
    fail "$failed values are more than $optimistic_ps ps optimistic or $pessimistic_ps ps pessimistic against the routed block"
}
puts "CHECK $label: PASS [llength $results] ports, no value over $optimistic_ps ps optimistic or $pessimistic_ps ps pessimistic against the routed block"
