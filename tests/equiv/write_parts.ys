# WRITE THE PARTS
design -copy-from old -as gold gold
select -clear
select gold
write_verilog -noattr -selected parts_old.v
select gate
write_verilog -noattr -selected parts_new.v
select -clear
