# Picture of the top's layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw cells, macros and pins, without the grid's straps
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
