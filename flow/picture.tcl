# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The supply straps would hide the cells, so the picture shows macros, cells,
# pins and the M7 bands only.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
