source [file dirname [info script]]/setup.tcl
read_db $out_dir/pdn.odb
source [file dirname [info script]]/scan_swap.tcl
write_db $out_dir/dft.odb
write_def $out_dir/dft.def
