set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# Physical-only cells have no function and no model, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
