# Picture of a placed DEF

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(DEF)
# Cells and SRAMs only, without the grid and labels
save_image -resolution 0.15 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
