# MITER
design -copy-from old -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
setundef -zero -init
select -assert-count 1 t:$assert
tee -o stat_miter.txt stat
write_rtlil miter.il
