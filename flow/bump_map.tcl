# Usage: tclsh flow/bump_map.tcl LAYOUT.def OUT.csv
lassign $argv def_file out_file
source [file join [file dirname [info script]] bumps.tcl]

set text [read [open $def_file]]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} { error "bump_map: no UNITS in $def_file" }
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} { error "bump_map: no DIEAREA in $def_file" }
set die_width [expr {($x1 - $x0) / double($dbu)}]
set die_height [expr {($y1 - $y0) / double($dbu)}]

set out [open $out_file w]
puts $out "bump,net,x_um,y_um,size_um,layer"
foreach site [bump_sites $die_width $die_height] {
    lassign $site name net x y
    puts $out [format "%s,%s,%.3f,%.3f,%.3f,M9" $name $net $x $y $bump_size]
}
close $out
puts "bump_map: [llength [bump_sites $die_width $die_height]] bumps on a die of $die_width x $die_height um"
