# Picture of a layout from its DEF: PICTURE_DEF to PICTURE_PNG

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 0.25 $::env(PICTURE_PNG)
