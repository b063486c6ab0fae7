# Picture of a saved stage, without the power grid
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_lef $lefs/$lef.lef
}
read_def $::env(IMAGE_DEF)

set size [list -resolution 0.25]
if {[info exists ::env(IMAGE_WIDTH)]} {
  set size [list -width $::env(IMAGE_WIDTH)]
}
save_image {*}$size -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE_PNG)
