source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/bumps.tcl

read_db $out_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 takes single-track straps only, VDD on the first and VSS on the second free track of a group, 28 groups apart.
# A wider M7 wire would need 72 nm of space, which does not fit between two reserved tracks.
set m7_group 0.192
# pdngen counts the offset to the strap centre line.
set m7_first_free 0.080
set m7_offset [expr {$m7_first_free + $m7_group * ceil(($core_left - $m7_first_free) / $m7_group) - $core_left}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {28 * $m7_group}] -offset $m7_offset

# M8 runs dense with two VSS straps to each VDD strap. VSS never has more bump columns than VDD, and at the
# planned outline it has half the bumps.
# Straps stay under 1 um wide, where the spacing table asks for 0.5 um instead of 1 um.
set wide 0.98
set gap 0.54
set triple [expr {3 * ($wide + $gap)}]
add_pdn_stripe -grid core -layer M8 -width $wide -spacing $gap -pitch $triple -offset $gap -nets {VSS VDD VSS}

# M9 is one net under each bump column, so every pad lies on straps of its own net, and VSS everywhere else.
# That puts about two thirds of M9 on VSS, and M8 carries VDD across from its columns.
set columns {}
foreach site [bump_sites $die_width $die_height] {
    lassign $site name net x y
    dict set columns $x $net
}
set band_half [expr {$bump_size / 2}]
set band_straps [expr {int(($bump_size + $gap) / ($wide + $gap))}]
set band_width [expr {$band_straps * ($wide + $gap) - $gap}]
proc m9_ground {from to} {
    global wide gap core_left
    set straps [expr {int(($to - $from - $gap) / ($wide + $gap))}]
    if {$straps <= 0} return
    add_pdn_stripe -grid core -layer M9 -width $wide -spacing $gap -pitch [expr {$wide + $gap}] \
        -offset [expr {$from + $gap - $core_left}] -number_of_straps $straps -nets VSS
}
set free_from $core_left
foreach x [lsort -real [dict keys $columns]] {
    set band_left [expr {$x - $band_width / 2}]
    m9_ground $free_from $band_left
    add_pdn_stripe -grid core -layer M9 -width $wide -spacing $gap -pitch [expr {$wide + $gap}] \
        -offset [expr {$band_left - $core_left}] -number_of_straps $band_straps -nets [dict get $columns $x]
    set free_from [expr {$band_left + $band_width}]
}
m9_ground $free_from $core_right

# VIAS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and pdngen's default array packs them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# The grid trims each M7 strap at the edge of the last M8 strap it meets, and V7 needs 11 nm of M7 beyond the
# cut along the strap. Eleven rows leave 84 nm at each edge of a whole M8 strap, but the north strap is cut by
# the core edge to 0.589 um, where eight rows left 6 nm (V7.M7.EN.1 in signoff-7). Seven rows leave 44 nm there.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 7
# The default V8 array breaks the GDS wire check, so its cuts are spread out.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Denser M5 straps over each memory reach its M4 supply pins and join the core M6 straps.
# The grid's halo stays inside the 1 um row keep-out, so core straps still reach the rails beside each memory.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5} -starts_with POWER
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.92 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# BUMP PINS
# Each bump becomes one pin made of the M9 straps of its net inside the 20 um pad.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setSpecial
}
set pin_count 0
foreach site [bump_sites $die_width $die_height] {
    lassign $site name net_name x y
    set net [$block findNet $net_name]
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set pad_x0 [expr {round(($x - $band_half) * $dbu)}]
    set pad_x1 [expr {round(($x + $band_half) * $dbu)}]
    set pad_y0 [expr {round(($y - $band_half) * $dbu)}]
    set pad_y1 [expr {round(($y + $band_half) * $dbu)}]
    set shapes 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set x0 [expr {max([$box xMin], $pad_x0)}]
            set x1 [expr {min([$box xMax], $pad_x1)}]
            set y0 [expr {max([$box yMin], $pad_y0)}]
            set y1 [expr {min([$box yMax], $pad_y1)}]
            if {$x1 <= $x0 || $y1 <= $y0} continue
            odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
            incr shapes
        }
    }
    $bpin setPlacementStatus FIRM
    if {$shapes == 0} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { puts "pdn: $net_name M9 [$box xMin] [$box xMax]" }
            }
        }
        error "pdn: bump $name has no $net_name strap under its pad"
    }
    incr pin_count
    puts [format "pdn: bump %s at (%.1f, %.1f) um, %d M9 straps" $name $x $y $shapes]
}
puts "pdn: $pin_count bump pins"

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
