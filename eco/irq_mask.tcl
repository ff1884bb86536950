source [file dirname [info script]]/../flow/corners.tcl
set eco_dir $::env(PIMC_ECO_OUT)
read_db $out_dir/final.odb
set block [ord::get_db_block]

# CONNECTION EDITS
# Every edit names an existing pin and the net it joins, so the record lists each changed net with the
# pins it gained and lost. A spare input leaves its tie net, which keeps its dont_touch, and a used spare
# loses its own.
set changed [dict create]
proc note_net {net} {
    global changed
    if {$net ne "NULL"} { dict set changed [$net getName] 1 }
}
proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}
proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    set net [odb::dbNet_create $block $name]
    note_net $net
    return $net
}
proc connect {inst_name pin net} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    if {[string match spare_* $inst_name]} { $inst setDoNotTouch 0 }
    set old [$iterm getNet]
    note_net $old
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    note_net $net
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    puts "eco: $inst_name/$pin from $old_name to [$net getName]"
}

# SPARES
# The line register sits in the group nearest IRQ[0] and the synchroniser, the mask in the group nearest the
# CTRL decode, the mask's write term one group east of it, and the read-back of bit 5 in the group beside
# acc_rdata[5]. The line's enable takes the mask group's NAND, so that the line group's serves bit 0.
set line g3
set mask g4
set term g5
set read g2
array set group {g2 spare_2_0 g3 spare_3_0 g4 spare_4_0 g5 spare_5_0}

# EXISTING NETS TAPPED
# Each is a leaf or a short logic net whose routed shapes lie on M1 to M6 in the start's DEF.
set write_ctrl [net_named u_regfile._0415_]
set wdata5 [net_named _0897_]
set wdata6 [net_named _0898_]
set irq_n [net_named _0740_]
set reset_n [net_named net17323]
set reset [net_named net17601]
set scan_en_line [net_named net18104]
set scan_en_mask [net_named net18023]
set clock_line [net_named clknet_leaf_86__0938_]
set clock_mask [net_named clknet_leaf_60__0938_]
set scan_in [net_named _0088_]
set addr2_n [net_named u_regfile._0292_]
set addr_hi [net_named u_regfile._0270_]
set addr_mid [net_named u_regfile._0193_]
set read_sel [net_named u_regfile._0787_]
set rdata5 [net_named u_regfile._0795_]
set rdata1_term [net_named u_regfile._0320_]
set rdata0_others [net_named u_regfile._0462_]

# MASK REGISTER
# irq_mask stores its true value, so its QN is not irq_mask. The next value is
# not(rst or (write_ctrl and wdata[6]) or (QN and not(write_ctrl and wdata[5]))).
set mask_q_n [new_net eco_irq_mask_qn]
set mask_set_n [new_net eco_irq_mask_set_n]
set mask_hold [new_net eco_irq_mask_hold]
set mask_next [new_net eco_irq_mask_next]
set mask_d [new_net eco_irq_mask_d]
set mask_scan_en_n [new_net eco_irq_mask_scan_en_n]
connect $group($term)_nand A $write_ctrl
connect $group($term)_nand B $wdata5
connect $group($term)_nand Y $mask_set_n
connect $group($term)_ao22 A1 $write_ctrl
connect $group($term)_ao22 A2 $wdata6
connect $group($term)_ao22 B1 $mask_q_n
connect $group($term)_ao22 B2 $mask_set_n
connect $group($term)_ao22 Y $mask_hold
connect $group($mask)_nor A $reset
connect $group($mask)_nor B $mask_hold
connect $group($mask)_nor Y $mask_next

# LINE REGISTER
# irq_line is stored inverted, so that its QN drives the synchroniser with no gate between. The D input takes
# not(irq and not irq_mask and not rst).
set line_q [new_net eco_irq_line_q]
set line_enable_n [new_net eco_irq_line_enable_n]
set line_next [new_net eco_irq_line_next]
set line_next_n [new_net eco_irq_line_next_n]
set line_d [new_net eco_irq_line_d]
set line_scan_en_n [new_net eco_irq_line_scan_en_n]
connect $group($mask)_nand A $reset_n
connect $group($mask)_nand B $mask_q_n
connect $group($mask)_nand Y $line_enable_n
connect $group($line)_nor A $line_enable_n
connect $group($line)_nor B $irq_n
connect $group($line)_nor Y $line_next
connect $group($line)_inv_b A $line_next
connect $group($line)_inv_b Y $line_next_n
connect u_ring_node.u_irq_sync._05_ B $line_q

# SCAN
# Both registers join chain 3 between u_regfile.cfg_shift2[1] and u_rescue.ckpt_count[3], line register
# first. Each multiplexer is an AO22 with the inverted scan enable on its functional side.
connect $group($line)_inv_a A $scan_en_line
connect $group($line)_inv_a Y $line_scan_en_n
connect $group($line)_ao22 A1 $scan_en_line
connect $group($line)_ao22 A2 $scan_in
connect $group($line)_ao22 B1 $line_scan_en_n
connect $group($line)_ao22 B2 $line_next_n
connect $group($line)_ao22 Y $line_d
connect $group($mask)_inv_a A $scan_en_mask
connect $group($mask)_inv_a Y $mask_scan_en_n
connect $group($mask)_ao22 A1 $scan_en_mask
connect $group($mask)_ao22 A2 $line_q
connect $group($mask)_ao22 B1 $mask_scan_en_n
connect $group($mask)_ao22 B2 $mask_next
connect $group($mask)_ao22 Y $mask_d
connect {u_rescue.ckpt_count[3]$_SDFFE_PP0P_} SI $mask_q_n

# FLOPS
connect $group($line)_flop CLK $clock_line
connect $group($line)_flop D $line_d
connect $group($line)_flop QN $line_q
connect $group($mask)_flop CLK $clock_mask
connect $group($mask)_flop D $mask_d
connect $group($mask)_flop QN $mask_q_n

# READ-BACK OF CTRL BIT 5
# acc_rdata[5] takes its old next value or the mask on a CTRL read: the read select holds valid, read and no
# reset, and CTRL reads 0 in bit 5 before the change.
set rdata5_mask [new_net eco_rdata5_mask]
set rdata5_next [new_net eco_rdata5_next]
connect $group($read)_nor A $addr2_n
connect $group($read)_nor B $mask_q_n
connect $group($read)_nor Y $rdata5_mask
connect $group($read)_ao22 A1 $rdata5
connect $group($read)_ao22 A2 $rdata5
connect $group($read)_ao22 B1 $read_sel
connect $group($read)_ao22 B2 $rdata5_mask
connect $group($read)_ao22 Y $rdata5_next
connect {u_regfile.acc_rdata[5]$_SDFFE_PP0P_} D $rdata5_next

# VERSION 0x0002
# Address 0x01 is addr[7:4] = 0 with addr[1:0] = 01 (not u_regfile._0270_) and addr[3:2] = 0 (not
# u_regfile._0193_). Bit 0 loses its read term there: B2 and B3 of its OA332, which held the complement of
# the other registers' bit 0, take that complement or the address. Moving one of the two alone left their
# adjacent pins on two nets, which the router could not reach without an end-of-line violation. Bit 1 gains
# its read term there: A1 of its AO32 is cleared at that address.
set rdata0_read [new_net eco_rdata0_read]
set rdata0_term [new_net eco_rdata0_term]
set rdata1_term_n [new_net eco_rdata1_term_n]
set rdata1_term_new [new_net eco_rdata1_term]
connect $group($line)_nand A $rdata0_others
connect $group($line)_nand B $rdata0_others
connect $group($line)_nand Y $rdata0_read
connect $group($line)_oai21 A1 $addr_hi
connect $group($line)_oai21 A2 $addr_mid
connect $group($line)_oai21 B $rdata0_read
connect $group($line)_oai21 Y $rdata0_term
connect u_regfile._1612_ B2 $rdata0_term
connect u_regfile._1612_ B3 $rdata0_term
connect $group($mask)_oai21 A1 $addr_hi
connect $group($mask)_oai21 A2 $addr_mid
connect $group($mask)_oai21 B $rdata1_term
connect $group($mask)_oai21 Y $rdata1_term_n
connect $group($mask)_inv_b A $rdata1_term_n
connect $group($mask)_inv_b Y $rdata1_term_new
connect u_regfile._1543_ A1 $rdata1_term_new

# RECORDS
# The nets to route are every net that gained or lost a pin, tie nets included, and each is routed whole.
set nets [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $nets $name }
close $nets
puts "eco: [dict size $changed] nets changed"

set table [open $eco_dir/spares_used.csv w]
puts $table "name,master,implements,phase"
foreach {name implements phase} [list \
    $group($line)_flop u_regfile.irq_line inverted \
    $group($line)_ao22 "scan multiplexer of u_regfile.irq_line" - \
    $group($line)_inv_a "scan enable complement of u_regfile.irq_line" - \
    $group($line)_nor "irq_line next value" - \
    $group($line)_inv_b "irq_line next value complement" - \
    $group($line)_nand "acc_rdata[0] read value of the other registers" - \
    $group($line)_oai21 "acc_rdata[0] read term without VERSION" - \
    $group($mask)_flop u_regfile.irq_mask true \
    $group($mask)_ao22 "scan multiplexer of u_regfile.irq_mask" - \
    $group($mask)_inv_a "scan enable complement of u_regfile.irq_mask" - \
    $group($mask)_nand "irq_line enable: not(not rst and not irq_mask)" - \
    $group($mask)_nor "irq_mask next value" - \
    $group($mask)_oai21 "acc_rdata[1] read term at VERSION, complement" - \
    $group($mask)_inv_b "acc_rdata[1] read term at VERSION" - \
    $group($term)_nand "irq_mask set: not(write_ctrl and wdata[5])" - \
    $group($term)_ao22 "irq_mask clear or hold term" - \
    $group($read)_nor "CTRL read of irq_mask" - \
    $group($read)_ao22 "acc_rdata[5] next value" - ] {
    set inst [$block findInst $name]
    puts $table [format {%s,%s,"%s",%s} $name [[$inst getMaster] getName] $implements $phase]
}
close $table

# SCAN RECORD
# The stitch record of the flow with chain 3 two flops longer.
set record [open $place_dir/reports/scan_chains.txt]
set lines [split [string trim [read $record]] "\n"]
close $record
set record [open $eco_dir/scan_chains.txt w]
foreach line $lines {
    if {[regexp {^3 (\S+) (\d+) (.*)$} $line -> domain length rest]} { set line "3 $domain [expr {$length + 2}] $rest" }
    puts $record $line
}
close $record

write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def
