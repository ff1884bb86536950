set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}

# TYPICAL CORNER
# Power is read at TT, as for the sign-off figure. The memory copies carry no internal power, so only the
# standard cells are compared between layouts.
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                      SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
read_liberty $::env(PIMC_MACRO_LIBS)/fakeram7_256x32.lib
read_liberty $::env(PIMC_MACRO_LIBS)/fakeregfile_64x64.lib

read_def $::env(PIMC_DEF)
read_sdc $flow_dir/pimc_func.sdc
source $flow_dir/rc.tcl
# A routed layout is read with its extracted parasitics, a placed one with estimated wires.
if {[info exists ::env(PIMC_SPEF)]} {
    read_spef $::env(PIMC_SPEF)
} else {
    estimate_parasitics -placement
}

# WORKLOAD ACTIVITY
# The activity is that of the workload run on this layout's netlist, written by a sign-off power run.
namespace eval ::so {}
source $::env(PIMC_ACTIVITY)

report_power > $::env(PIMC_POWER_REPORT)
set out [open $::env(PIMC_POWER_TABLE) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $out [format "%s\t%s\t%g\t%g\t%g\t%g" [get_full_name $inst] [get_property $inst ref_name] \
        $internal $switching $leakage $total]
}
close $out

# ANNOTATED PINS
# A pin that the activity file does not name takes activity propagated from its inputs. PIMC_ACTIVITY_PINS
# counts, for every instance, its signal pins and those that took their activity from the file.
if {[info exists ::env(PIMC_ACTIVITY_PINS)]} {
    set out [open $::env(PIMC_ACTIVITY_PINS) w]
    puts $out "instance\tpins\tannotated"
    foreach inst [get_cells *] {
        set pins 0
        set annotated 0
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] ni {input output bidirect}} continue
            if {[get_nets -quiet -of_objects $pin] eq ""} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
        }
        puts $out [format "%s\t%d\t%d" [get_full_name $inst] $pins $annotated]
    }
    close $out
}
