# Usage: PIMC_ECO_EDIT=EDIT.def PIMC_ECO_NETS=NETS.txt PIMC_ECO_PATCHES=PATCHES.txt PIMC_ECO_NEIGHBOURS=NEIGHBOURS.txt
#        PIMC_ECO_LAYERS="BOTTOM TOP" PIMC_ECO_SCRATCH=OUT.def PIMC_ECO_ROUTE_DRC=OUT.rpt, run as a script of the layout tool
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(PIMC_THREADS)
lassign $::env(PIMC_ECO_LAYERS) bottom top

# SCRATCH SESSION
# The router moves neighbours and trunks of any net it can reach, and fixed wires do not stop it. So this
# session is read from the edited DEF, every net outside the ECO is made special with its routed shapes as
# special wires, and only the ECO's nets are routed, between the two given layers. Their wiring is then spliced
# into the edited DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PIMC_ECO_EDIT)
set block [ord::get_db_block]

set routed [dict create]
foreach name [split [string trim [read [open $::env(PIMC_ECO_NETS)]]] "\n"] {
    if {[$block findNet $name] eq "NULL"} { error "eco_route: net $name of the list is not in the layout" }
    dict set routed $name 1
}
if {[dict size $routed] == 0} { error "eco_route: no net to route in $::env(PIMC_ECO_NETS)" }

# A special wire has no line ends for the router, so it keeps no end-of-line spacing to one. Each segment of
# a neighbour that an earlier round found too close to an ECO wire is drawn longer here by the end-of-line
# reach (0.031 um), which keeps the ECO's wires off its ends. A neighbour left regular would be routed anew.
set neighbours [dict create]
if {[file exists $::env(PIMC_ECO_NEIGHBOURS)]} {
    foreach name [split [string trim [read [open $::env(PIMC_ECO_NEIGHBOURS)]]] "\n"] {
        if {$name ne ""} { dict set neighbours $name 1 }
    }
}
set reach [expr {round(0.031 * [$block getDbUnitsPerMicron])}]

# HELD NETS
set held 0
set shapes 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} continue
    set longer [expr {[dict exists $neighbours [$net getName]] ? $reach : 0}]
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $walk $wire
    while {[odb::dbWirePathItr_getNextPath $walk $path]} {
        while {[odb::dbWirePathItr_getNextShape $walk $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                if {$x1 - $x0 > $y1 - $y0} {
                    set x0 [expr {$x0 - $longer}]
                    set x1 [expr {$x1 + $longer}]
                } else {
                    set y0 [expr {$y0 - $longer}]
                    set y1 [expr {$y1 + $longer}]
                }
                odb::dbSBox_create $special [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE
            }
            incr shapes
        }
    }
    odb::delete_dbWirePathItr $walk
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
# The wire walk leaves out the router's metal patches, which the DEF holds as RECT entries.
set patches 0
foreach line [split [string trim [read [open $::env(PIMC_ECO_PATCHES)]]] "\n"] {
    if {$line eq ""} continue
    lassign $line name layer x0 y0 x1 y1
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { error "eco_route: patch of an unknown net $name" }
    if {![$net isSpecial] || [dict exists $routed [$net getName]]} continue
    odb::dbSBox_create [$net getFirstSWire] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr patches
}
puts "eco_route: $patches patches held"
puts "eco_route: $held nets held with $shapes shapes, [dict size $neighbours] of them longer, [dict size $routed] nets to route on $bottom to $top"

# ROUTE
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -output_drc $::env(PIMC_ECO_ROUTE_DRC) -verbose 1
write_def $::env(PIMC_ECO_SCRATCH)
