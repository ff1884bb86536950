set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(PIMC_THREADS)

# ROUTING CHECK
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PIMC_ECO_CHECK_DEF)
detailed_route -check_only -output_drc $::env(PIMC_ECO_CHECK_REPORT) -verbose 1
