# RESTORE PAIRS
# A register bit of the scalar file or of the regressor's window and its checked copy exchange data both ways
# with one multiplexer between them, so a copy spread apart from its register reaches another leaf of the tree
# and needs hold cells on both paths. Each checked copy therefore goes beside its register: in the scalar unit
# beside the bit it restores, in the regressor between the window word it restores and the one that it
# checkpoints. Detailed placement then legalises them.
set block [ord::get_db_block]
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_engine\.u_scalar\.g_reg\[(\d+)\]\.stored\[(\d+)\]} $name -> k bit]} {
        set live(scalar,$k,$bit) $inst
    } elseif {[regexp {^u_engine\.u_regressor\.window\[(\d+)\]\[(\d+)\]\[(\d+)\]} $name -> ch d bit]} {
        set live(regressor,$ch.$d,$bit) $inst
    } elseif {[regexp {^u_engine\.u_scalar\.checked\[(\d+)\]\[(\d+)\]} $name -> k bit]} {
        set copy(scalar,$k,$bit) $inst
    } elseif {[regexp {^u_engine\.u_regressor\.checked\[(\d+)\]\[(\d+)\]\[(\d+)\]} $name -> ch d bit]} {
        set copy(regressor,$ch.$d,$bit) $inst
    }
}
set moved 0
set distance 0.0
set dbu [$block getDbUnitsPerMicron]
foreach key [array names copy] {
    lassign [split $key ,] unit word bit
    set partners {}
    if {[info exists live($key)]} { lappend partners $live($key) }
    if {$unit eq "regressor"} {
        lassign [split $word .] ch d
        set next regressor,$ch.[expr {$d + 1}],$bit
        if {[info exists live($next)]} { lappend partners $live($next) }
    }
    if {$partners eq {}} { error "restore_pairs: checked copy [plain_name $copy($key)] has no register" }
    set x 0
    set y 0
    foreach partner $partners {
        lassign [$partner getLocation] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $partners]}]
    set y [expr {$y / [llength $partners]}]
    lassign [$copy($key) getLocation] cx cy
    set distance [expr {$distance + (abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    $copy($key) setLocation [expr {$x + [[[lindex $partners 0] getMaster] getWidth]}] $y
    incr moved
}
if {$moved == 0} { error "restore_pairs: no checked copies found" }
puts [format "restore_pairs: %d checked copies placed beside their registers, %.1f um apart on average before" \
    $moved [expr {$distance / $moved}]]
