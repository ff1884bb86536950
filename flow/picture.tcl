set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x32.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(PIMC_DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M5 M6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 0.1 $::env(PIMC_IMAGE)
