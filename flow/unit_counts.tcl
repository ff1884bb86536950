# Usage: tclsh flow/unit_counts.tcl NETLIST.v
set in [open [lindex $argv 0]]
set total 0
array set level1 {}
array set level2 {}
while {[gets $in line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {$cell in {module input output wire assign}} continue
    incr total
    set parts [split $name ./]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
    incr level1($unit)
    if {[llength $parts] > 2} { incr level2($unit.[regsub {\[\d+\]$} [lindex $parts 1] {[*]}]) }
    if {[string match *_ASAP7_75t_SL $cell]} { incr slvt }
}
close $in
puts [format "%-40s %8s %6s" unit cells share]
foreach unit [lsort -dictionary [array names level1]] {
    puts [format "%-40s %8d %5.1f%%" $unit $level1($unit) [expr {100.0 * $level1($unit) / $total}]]
    if {$level1($unit) > 0.25 * $total} {
        foreach sub [lsort -dictionary [array names level2 $unit.*]] {
            puts [format "  %-38s %8d %5.1f%%" $sub $level2($sub) [expr {100.0 * $level2($sub) / $total}]]
        }
    }
}
puts [format "%-40s %8d" total $total]
puts [format "%-40s %8.1f%%" "SLVT share" [expr {100.0 * [expr {[info exists slvt] ? $slvt : 0}] / $total}]]
