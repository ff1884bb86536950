# RELEASE 1.0 PART
read_slang --top pimc_lane_r10 -G LANES=3 -G INDEX=0 --blackboxed-module pimc_sram_rf \
    old.sv rtl/pimc_sram_rf.sv rtl/pimc_clock_gate.sv rtl/models/fakeregfile_64x64.sv rtl/models/ICGx1_ASAP7_75t_L.sv
proc
flatten
memory
opt_clean

select -set inputs w:operand_a w:operand_b_re w:operand_b_im w:clk w:rst
select -set outputs w:product_re w:product_im
select -set part @inputs %co*:product_re:product_im @outputs %ci*:operand_a:operand_b_re:operand_b_im %i
submod -name gold @part

select -assert-count 4 gold/t:$mul
select -assert-count 8 gold/t:$dff
select -assert-count 5 gold/i:*
select -assert-count 5 gold/i:operand_a gold/i:operand_b_re gold/i:operand_b_im gold/i:clk gold/i:rst
select -assert-count 2 gold/o:*
select -assert-count 2 gold/o:product_re gold/o:product_im
tee -o stat_old.txt stat gold
design -stash old

# NEW PART
read_slang --top pimc_lane -G LANES=3 -G INDEX=0 --blackboxed-module pimc_sram_rf \
    new.sv rtl/pimc_sram_rf.sv rtl/pimc_clock_gate.sv rtl/models/fakeregfile_64x64.sv rtl/models/ICGx1_ASAP7_75t_L.sv
proc
flatten
memory
opt_clean

select -set inputs w:operand_a w:operand_b_re w:operand_b_im w:clk w:rst
select -set outputs w:product_re w:product_im
select -set part @inputs %co*:product_re:product_im @outputs %ci*:operand_a:operand_b_re:operand_b_im %i
submod -name gate @part

select -assert-count 3 gate/t:$mul
select -assert-count 9 gate/t:$dff
select -assert-count 5 gate/i:*
select -assert-count 5 gate/i:operand_a gate/i:operand_b_re gate/i:operand_b_im gate/i:clk gate/i:rst
select -assert-count 2 gate/o:*
select -assert-count 2 gate/o:product_re gate/o:product_im
tee -o stat_new.txt stat gate
