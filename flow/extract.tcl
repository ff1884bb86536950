set platform $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
# One library sets the units that the platform's RC file is written in.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_def $::env(PIMC_DEF)

# EXTRACTION
# The timing models must agree with sign-off, which extracts the layout anew, so they are written from the same
# extraction rather than the router's own, which carries about 11% more capacitance.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PIMC_SPEF)
