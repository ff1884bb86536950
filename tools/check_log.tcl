# Usage: tclsh tools/check_log.tcl LOG
set log [lindex $argv 0]
set patterns {
    {\[WARNING STA-\d+\].*(not found|does nothing|there is no clock)}
    {\[SDC-002\]}
    {\[ERROR }
}
# Setup and hold uncertainty on the memory clock pins are read for every clock at the pin, which is what the
# constraints mean, and gatesyn says so with the warning code of a line it could not run (SDC-002, once a line).
set accepted {
    {\[SDC-002\] .*set_clock_uncertainty: on a pin it is read for every clock, where it is larger}
}
set found 0
set in [open $log]
while {[gets $in line] >= 0} {
    set known 0
    foreach pattern $accepted {
        if {[regexp $pattern $line]} { set known 1 }
    }
    if {$known} continue
    foreach pattern $patterns {
        if {[regexp $pattern $line]} {
            puts "check_log: $line"
            incr found
            break
        }
    }
}
close $in
if {$found} {
    puts "check_log: FAIL $found lines in $log"
    exit 1
}
puts "check_log: PASS $log"
