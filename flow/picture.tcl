# Layout picture

# Draw the final layout from its DEF, since the layout tool's database does not read here
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(FCP_PICTURE_DEF)

# Show the cells, macros and signal wires without the power mesh that covers them
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(FCP_PICTURE)
puts "picture: $::env(FCP_PICTURE)"
