# ==========================================================================
# picture.tcl    PNG of a stage's DEF
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir   $::env(LAYOUT_DIR)
set stage        $::env(STAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} \
             $::env(SRAM_MACROS)] {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $layout_dir/$stage.def

# The supply grid covers the cells, so it is left out of the picture.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $layout_dir/$stage.png
