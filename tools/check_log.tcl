# Usage: tclsh tools/check_log.tcl LOG
set log [lindex $argv 0]
set patterns {
    {\[WARNING STA-\d+\].*(not found|does nothing|there is no clock)}
    {\[SDC-002\]}
    {\[ERROR }
}
set found 0
set in [open $log]
while {[gets $in line] >= 0} {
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
