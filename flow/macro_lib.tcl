# Usage: tclsh flow/macro_lib.tcl IN.lib OUT.lib
lassign $argv in_file out_file

set in [open $in_file r]
set out [open $out_file w]
set depth 0
set skipping 0
set dropped 0
set arcs_in 0
set arcs_out 0

while {[gets $in line] >= 0} {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[regexp {^\s*timing\s*\(} $line]} { incr arcs_in }
    if {!$skipping && [regexp {^\s*internal_power\s*\(} $line]} {
        set skipping 1
        set depth 0
        incr dropped
    }
    if {$skipping} {
        incr depth [expr {$opens - $closes}]
        if {$depth <= 0} { set skipping 0 }
        continue
    }
    if {[regexp {^\s*timing\s*\(} $line]} { incr arcs_out }
    puts $out $line
}
close $in
close $out

if {$arcs_in != $arcs_out || $dropped == 0} {
    file delete $out_file
    puts stderr "macro_lib: $in_file gave $arcs_out of $arcs_in timing groups and dropped $dropped power groups"
    exit 1
}
puts "macro_lib: [file tail $out_file] keeps $arcs_out timing groups, $dropped internal_power groups removed"
