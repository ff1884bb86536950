# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its name, place and nets.
# The reset synchroniser flops have an asynchronous reset and no scan twin, so they stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} { incr kept }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    set replacement [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} { [$replacement findITerm $pin] connect $net }
    }
    [$replacement findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $replacement rename $name
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped to SDFH, $kept flops without a scan twin kept"
