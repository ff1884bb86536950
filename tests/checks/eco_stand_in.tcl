# Usage: STAND_IN_DB=final.odb STAND_IN_CHAINS=scan_chains.txt STAND_IN_OUT=DIR STAND_IN_TRUE=REGISTER
#        STAND_IN_INVERTED=REGISTER STAND_IN_GROUPS="spare_C_R spare_C_R", run as a script of the layout tool
# Only connections change. New nets have no wires and old wires stay, so the result serves the connectivity
# checks and nothing that reads routing or timing.
read_db $::env(STAND_IN_DB)
set block [ord::get_db_block]
set out $::env(STAND_IN_OUT)
lassign $::env(STAND_IN_GROUPS) first second

proc register_flop {register} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] &&
            [string first "$register\$_" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "stand_in: [llength $found] scan flops of $register" }
    return [lindex $found 0]
}
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "stand_in: no spare $name" }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    return $inst
}
proc net_of {inst pin} { return [[$inst findITerm $pin] getNet] }
proc hook {inst pin net} { [$inst findITerm $pin] connect $net }
proc new_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }
# Moves the input pins of a net that pass the filter to another net.
proc move_loads {from to keep} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [$keep $iterm]} continue
        $iterm disconnect
        $iterm connect $to
    }
}
proc scan_input {iterm} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
proc scan_path {iterm} { return [expr {[scan_input $iterm] || [[$iterm getInst] getName] eq "[set ::first]_ao22"}] }
proc enable_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets {*}[enable_nets [$output getNet]] }
        }
    }
    return $nets
}
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
            }
        }
    }
    return $loads
}

# REGISTERS AND SPARES
set true_flop [register_flop $::env(STAND_IN_TRUE)]
set inverted_flop [register_flop $::env(STAND_IN_INVERTED)]

# The muxes and inverters take scan_en from the net of its buffer tree nearest the first group with room for
# four more loads, as the floorplan check allows 64 a net.
set anchor [[$block findInst ${first}_flop] getLocation]
set scan_en ""
foreach net [enable_nets [[$block findBTerm scan_en] getNet]] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 60 || $driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$scan_en eq "" || $distance < $nearest} {
        set scan_en $net
        set nearest $distance
    }
}
if {$scan_en eq ""} { error "stand_in: no net of scan_en with room for four loads" }
foreach net [$block getNets] { if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 } }
set cells {}
foreach {group kind} [list $first flop $first ao22 $first inv_a $first inv_b $second flop $second ao22 $second inv_a $second inv_b] {
    set cell($group,$kind) [spare ${group}_$kind]
    lappend cells $cell($group,$kind)
}
set true_chain [net_of $true_flop QN]
set next {}
foreach iterm [$true_chain getITerms] {
    if {[scan_input $iterm]} { lappend next $iterm }
}
if {[llength $next] != 1} { error "stand_in: [$true_flop getName] drives [llength $next] scan inputs" }

# The chain of the first register, followed from its scan input through buffers and inverters
set chain -1
for {set index 0} {$index < 8 && $chain < 0} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set length 0} {$length < 10000} {incr length} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        if {[lindex $loads 0] eq $true_flop} { set chain $index; break }
        set net [net_of [lindex $loads 0] QN]
    }
}
if {$chain < 0} { error "stand_in: no chain from a scan input reaches [$true_flop getName]" }

# TRUE PHASE
# The first spare flop takes the register's next value and serves its loads, and its mux takes the scan path from
# the register's flop.
set se_n_first [new_net eco_scan_en_n_1]
hook $cell($first,inv_a) A $scan_en
hook $cell($first,inv_a) Y $se_n_first
set d_first [new_net eco_d_1]
hook $cell($first,ao22) A1 $scan_en
hook $cell($first,ao22) A2 $true_chain
hook $cell($first,ao22) B1 $se_n_first
hook $cell($first,ao22) B2 [net_of $true_flop D]
hook $cell($first,ao22) Y $d_first
set q_first [new_net eco_q_1]
hook $cell($first,flop) D $d_first
hook $cell($first,flop) CLK [net_of $true_flop CLK]
hook $cell($first,flop) QN $q_first
move_loads $true_chain $q_first scan_path

# INVERTED PHASE
# The second spare flop takes the complement of the register's next value, so its QN is the register, and an
# inverter gives the loads the complement that the register's flop gave them.
set se_n_second [new_net eco_scan_en_n_2]
hook $cell($second,inv_a) A $scan_en
hook $cell($second,inv_a) Y $se_n_second
set next_n [new_net eco_next_n_2]
hook $cell($second,inv_b) A [net_of $inverted_flop D]
hook $cell($second,inv_b) Y $next_n
set d_second [new_net eco_d_2]
hook $cell($second,ao22) A1 $scan_en
hook $cell($second,ao22) A2 $q_first
hook $cell($second,ao22) B1 $se_n_second
hook $cell($second,ao22) B2 $next_n
hook $cell($second,ao22) Y $d_second
set q_second [new_net eco_q_2]
hook $cell($second,flop) D $d_second
hook $cell($second,flop) CLK [net_of $inverted_flop CLK]
hook $cell($second,flop) QN $q_second
set q_second_n [new_net eco_q_n_2]
hook $cell($first,inv_b) A $q_second
hook $cell($first,inv_b) Y $q_second_n
move_loads [net_of $inverted_flop QN] $q_second_n scan_input

# CHAIN
# The element after the register's flop now takes its scan input from the second spare flop.
set after [[lindex $next 0] getInst]
[lindex $next 0] disconnect
hook $after SI $q_second
foreach inst [list $true_flop $inverted_flop] { $inst rename "[$inst getName]_scan_only" }
foreach net [$block getNets] { if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 } }

# RECORDS
set record [open $::env(STAND_IN_CHAINS)]
set lines [split [string trimright [read $record] "\n"] "\n"]
close $record
set record [open $out/scan_chains.txt w]
puts $record [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    if {[regexp {^(\d+) (\S+) (\d+)( .*)$} $line -> index domain length rest] && $index == $chain} {
        set line "$index $domain [expr {$length + 2}]$rest"
    }
    puts $record $line
}
close $record

set table [open $out/spares_used.csv w]
puts $table "name,master,implements,phase"
set implements [dict create \
    $first,flop "$::env(STAND_IN_TRUE),true" $first,ao22 "scan mux of $::env(STAND_IN_TRUE),-" \
    $first,inv_a "scan_en inverter,-" $first,inv_b "output inverter of $::env(STAND_IN_INVERTED),-" \
    $second,flop "$::env(STAND_IN_INVERTED),inverted" $second,ao22 "scan mux of $::env(STAND_IN_INVERTED),-" \
    $second,inv_a "scan_en inverter,-" $second,inv_b "next value inverter of $::env(STAND_IN_INVERTED),-"]
foreach key [lsort [dict keys $implements]] {
    puts $table "[$cell($key) getName],[[$cell($key) getMaster] getName],[dict get $implements $key]"
}
close $table
puts "stand_in: [llength $cells] spares used, chain $chain two flops longer, [$after getName] after them, scan_en from [$scan_en getName]"

write_db $out/final.odb
write_def $out/final.def
