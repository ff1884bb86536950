# Usage: PIMC_DEF=LAYOUT.def openroad -exit flow/net_lengths.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(PIMC_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_engine\.g_lane(?:_gate)?\[(\d+)\]\.} $name -> lane]} { return lane }
    if {[regexp {^u_engine\.u_scalar(?:_gate)?\.} $name]} { return scalar }
    if {[string match u_engine.u_regressor.* $name]} { return regressor }
    return other
}

# NET CLASSES
# Gather nets run from a lane into the scalar unit, broadcast nets from the regressor into a lane. Their length
# is the half perimeter of their pins, so placed and routed layouts compare alike.
set totals [dict create gather {0 0.0} broadcast {0 0.0} all {0 0.0}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} { set driver [unit_of [$iterm getInst]] } else { lappend loads [unit_of [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set classes all
    if {$driver eq "lane" && "scalar" in $loads} { lappend classes gather }
    if {$driver eq "regressor" && "lane" in $loads} { lappend classes broadcast }
    foreach class $classes {
        lassign [dict get $totals $class] count sum
        dict set totals $class [list [incr count] [expr {$sum + $hpwl}]]
    }
}
foreach class {gather broadcast all} {
    lassign [dict get $totals $class] count sum
    puts [format "net_lengths: %-10s %6d nets, half perimeter %10.0f um" $class $count $sum]
}
