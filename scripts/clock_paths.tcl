source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(CLOCK_PATHS_DB)
set ::clock_tree_built 1
read_modes $flow_dir
source $flow_dir/rc.tcl
if {[info exists ::env(CLOCK_PATHS_SPEF)]} {
    read_spef $::env(CLOCK_PATHS_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $::env(CLOCK_PATHS_OUT) w]

proc clock_arrival {inst scene} {
    set pin [get_pins [$inst getName]/CLK]
    return [get_property $pin arrival_[expr {$scene eq "fast" ? "min" : "max"}]_rise]
}
proc find_gate {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "clock_paths: no driver on [$net getName]" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
}
proc data_slack {inst check} {
    return [get_property [get_pins [$inst getName]/D] slack_$check]
}

# RESTORE AND CHECKPOINT PAIRS
# Pairs are found by name: checked copy against register, and for the regressor's checkpoint the window word
# one place further on.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_engine\.u_scalar\.checked\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> k bit]} {
        set flop(scalar,checked,$k,$bit) $inst
    } elseif {[regexp {^u_engine\.u_scalar\.g_reg\\?\[(\d+)\\?\]\.stored\\?\[(\d+)\\?\]} $name -> k bit]} {
        set flop(scalar,stored,$k,$bit) $inst
    } elseif {[regexp {^u_engine\.u_regressor\.checked\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> ch d bit]} {
        set flop(regressor,checked,$ch.$d,$bit) $inst
    } elseif {[regexp {^u_engine\.u_regressor\.window\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> ch d bit]} {
        set flop(regressor,window,$ch.$d,$bit) $inst
    }
}
set pairs {}
foreach key [array names flop scalar,checked,*] {
    lassign [split $key ,] unit kind k bit
    if {[info exists flop(scalar,stored,$k,$bit)]} {
        lappend pairs [list scalar restore $flop($key) $flop(scalar,stored,$k,$bit)]
        lappend pairs [list scalar checkpoint $flop(scalar,stored,$k,$bit) $flop($key)]
    }
}
foreach key [array names flop regressor,checked,*] {
    lassign [split $key ,] unit kind word bit
    lassign [split $word .] ch d
    if {[info exists flop(regressor,window,$word,$bit)]} {
        lappend pairs [list regressor restore $flop($key) $flop(regressor,window,$word,$bit)]
    }
    set next $ch.[expr {$d + 1}]
    if {[info exists flop(regressor,window,$next,$bit)]} {
        lappend pairs [list regressor checkpoint $flop(regressor,window,$next,$bit) $flop($key)]
    }
}

# SKEW
# Skew is capture clock arrival less launch clock arrival, at FF for hold; positive skew eats hold.
puts $report "unit path pairs skew_ff_max_ps skew_ff_mean_ps skew_ff_min_ps hold_ff_worst_ps setup_ss_worst_ps"
foreach unit {scalar regressor} {
    foreach path {restore checkpoint} {
        set count 0
        set total 0.0
        set high -1e9
        set low 1e9
        set hold 1e9
        set setup 1e9
        foreach pair $pairs {
            lassign $pair pair_unit pair_path launch capture
            if {$pair_unit ne $unit || $pair_path ne $path} continue
            set skew [expr {[clock_arrival $capture fast] - [clock_arrival $launch fast]}]
            incr count
            set total [expr {$total + $skew}]
            set high [expr {max($high, $skew)}]
            set low [expr {min($low, $skew)}]
            set hold [expr {min($hold, [data_slack $capture min])}]
            set setup [expr {min($setup, [data_slack $capture max])}]
        }
        if {$count == 0} { error "clock_paths: no $unit $path pairs found" }
        puts $report [format "%s %s %d %.1f %.1f %.1f %.1f %.1f" $unit $path $count $high [expr {$total / $count}] $low $hold $setup]
    }
}

# MEMORIES
# For each memory clock pin: the gate that drives it, the worst SS setup slack of the inputs it samples and of the
# gate's enable, the worst FF hold slack of the inputs, and the clock arrival at FF and SS.
puts $report ""
puts $report "memory pin gate input_setup_ss_ps enable_setup_ss_ps input_hold_ff_ps arrival_ff_ps arrival_ss_ps"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    foreach clock_pin {clk rclk wclk} {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate [find_gate [$iterm getNet]]
        set setup 1e9
        set hold 1e9
        foreach pin $inputs {
            set port [get_property [get_property $pin liberty_port] name]
            if {($clock_pin eq "rclk" && ![string match r* $port]) || ($clock_pin eq "wclk" && ![string match w* $port])} continue
            set related [get_property $pin slack_max]
            if {$related ne "INF" && $related ne ""} { set setup [expr {min($setup, $related)}] }
            set related [get_property $pin slack_min]
            if {$related ne "INF" && $related ne ""} { set hold [expr {min($hold, $related)}] }
        }
        set enable [get_property [get_pins [$gate getName]/ENA] slack_max]
        set pin [get_pins $name/$clock_pin]
        puts $report [format "%s %s %s %.1f %.1f %.1f %.1f %.1f" $name $clock_pin [$gate getName] $setup $enable $hold \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
# HOLD CELLS
# Each hold cell is followed through the hold cells and buffers after it to the register or memory pin where
# its path ends, and counted by that end.
proc hold_end_part {inst} {
    set seen 0
    while {$seen < 50} {
        incr seen
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
        if {$output eq "" || $output eq "NULL"} { return unconnected }
        set next ""
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} { return "memory inputs" }
            set name [$load getName]
            if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                set input [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
                if {[regexp {^u_engine\.u_scalar\.(g_reg|checked)} $name]} { return "scalar registers and copy, $input" }
                if {[regexp {^u_engine\.u_regressor\.(window|dropped|checked)} $name]} { return "regressor window and copy, $input" }
                if {[string match u_ring* $name]} { return "ring crossing" }
                return "all others"
            }
            if {$next eq ""} { set next $load }
        }
        if {$next eq ""} { return "all others" }
        set inst $next
    }
    return "all others"
}
set hold_total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set part [hold_end_part $inst]
    if {![info exists hold_cells($part)]} { set hold_cells($part) 0 }
    incr hold_cells($part)
    incr hold_total
}
puts $report ""
puts $report "hold_cells_by_end count"
foreach part [lsort [array names hold_cells]] { puts $report "[string map {{ } _} $part] $hold_cells($part)" }
puts $report "in_all $hold_total"
close $report
puts "clock_paths: wrote $::env(CLOCK_PATHS_OUT)"
