set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(PIMC_DEF)

# ECO NETS
# The nets that the ECO routed are highlighted over the layout, and the used spares with them.
foreach name [split [string trim [read [open $::env(PIMC_ECO_NETS)]]] "\n"] {
    select -type Net -name $name -highlight 0
}
foreach name [split [string trim [read [open $::env(PIMC_ECO_CELLS)]]] "\n"] {
    select -type Inst -name $name -highlight 1
}

# M8 and M9 carry only the supply straps and bumps, which would hide the signal wires beneath them.
set options {}
foreach layer {M8 M9 Pad V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
# A whole-die image without -area is not written in this mode, so both images name their area.
save_image {*}$options -area {60 0 160 50} -width 1400 $::env(PIMC_IMAGE_DETAIL)
save_image {*}$options -area {0 0 196.776 140.554} -width 1400 $::env(PIMC_IMAGE)
