# RELEASE 1.0 PART
read_slang --top pimc_scalar_r10 -G LANES=3 --blackboxed-module pimc_scalar_norm --blackboxed-module pimc_scalar_norm2 --blackboxed-module pimc_recip \
    rtl/pimc_engine_map.sv rtl/pimc_scalar_shift.sv rtl/pimc_scalar_round.sv rtl/pimc_scalar_norm2.sv rtl/pimc_scalar_norm.sv rtl/pimc_recip.sv old.sv
proc
flatten
memory
opt_clean

select -set inputs w:mul_x w:mul_y w:mul_mode w:clk w:rst
expose w:mprod_re w:mprod_im
select -set outputs w:mp_re w:mp_im w:mprod_re w:mprod_im
select -set part @inputs %co*:mp_re:mp_im @outputs %ci*:mul_x:mul_y:mul_mode %i
submod -name gold @part

select -assert-count 8 gold/t:$mul
select -assert-count 18 gold/t:$dff
select -assert-count 5 gold/i:*
select -assert-count 5 gold/i:mul_x gold/i:mul_y gold/i:mul_mode gold/i:clk gold/i:rst
select -assert-count 4 gold/o:*
select -assert-count 4 gold/o:mprod_re gold/o:mprod_im gold/o:mp_re gold/o:mp_im
tee -o stat_old.txt stat gold
design -stash old

# NEW PART
read_slang --top pimc_scalar -G LANES=3 --blackboxed-module pimc_scalar_norm --blackboxed-module pimc_scalar_norm2 --blackboxed-module pimc_recip \
    rtl/pimc_engine_map.sv rtl/pimc_scalar_shift.sv rtl/pimc_scalar_round.sv rtl/pimc_scalar_norm2.sv rtl/pimc_scalar_norm.sv rtl/pimc_recip.sv rtl/pimc_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_L.sv new.sv
proc
flatten
memory
opt_clean

select -set inputs w:mul_x w:mul_y w:mul_mode w:clk w:rst
expose w:mprod_re w:mprod_im
select -set outputs w:mp_re w:mp_im w:mprod_re w:mprod_im
select -set part @inputs %co*:mp_re:mp_im @outputs %ci*:mul_x:mul_y:mul_mode %i
submod -name gate @part

select -assert-count 6 gate/t:$mul
select -assert-count 18 gate/t:$dff
select -assert-count 5 gate/i:*
select -assert-count 5 gate/i:mul_x gate/i:mul_y gate/i:mul_mode gate/i:clk gate/i:rst
select -assert-count 4 gate/o:*
select -assert-count 4 gate/o:mprod_re gate/o:mprod_im gate/o:mp_re gate/o:mp_im
tee -o stat_new.txt stat gate
