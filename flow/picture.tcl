set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(PIMC_DEF)

# Only cells, macros and pins are drawn, because the supply grid covers everything at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names true}
save_image {*}$options -width 1000 $::env(PIMC_IMAGE)
