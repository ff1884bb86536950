# Usage: BAD_DB=final.odb BAD_KIND=renamed_copies|unclocked_copy BAD_OUT=doctored.odb, run as a script of the layout tool
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_engine\.u_(scalar|regressor)\.checked} $name]} continue
    switch $::env(BAD_KIND) {
        renamed_copies { $inst rename [regsub {\.checked} $name .saved] }
        unclocked_copy { [$inst findITerm CLK] disconnect }
        default { error "restore_pairs_bad: unknown kind $::env(BAD_KIND)" }
    }
    incr changed
    if {$::env(BAD_KIND) eq "unclocked_copy"} break
}
if {$changed == 0} { error "restore_pairs_bad: no checked copy found" }
puts "restore_pairs_bad: $::env(BAD_KIND), $changed checked copies changed"
write_db $::env(BAD_OUT)
