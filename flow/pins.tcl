# PINS
# The chip holds every signal pin at release 1.2's place, layer and size (flow/held_outline.txt, written by
# scripts/held_outline.py from release 1.2's floorplan). place_pins puts a group anywhere in its region, and with
# the folded-in netlist it moved the ring group 50 um along the south edge, so each pin is placed where it is held.
set held [open [file dirname [info script]]/held_outline.txt]
set placed 0
foreach line [split [read $held] "\n"] {
    if {![string match "pin *" $line]} continue
    lassign $line - name layer x1 y1 x2 y2 x y orient
    if {$orient ne "N"} { error "pins: held pin $name has orientation $orient" }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
        -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    incr placed
}
close $held
set signal_pins [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
if {$placed != $signal_pins} { error "pins: $placed held pins placed for $signal_pins signal ports" }
puts "pins: $placed signal pins placed where they are held"
