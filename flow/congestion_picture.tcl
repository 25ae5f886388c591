# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ROUTING LAYERS
source [file join [file dirname [info script]] ../scripts/flow_settings.tcl]
set settings [flow_settings $::env(FLOW_CONFIG)]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set ::env($name) [dict get $settings $name]
}

# CONGESTION MAP
# The route guides carry no usage for the viewer's map, so the viewer routes
# the placement once more with the flow's layers and adjustments (the
# platform's, and GRT_LAYER_ADJUSTMENTS where the configuration sets them). The map is
# its estimate; the flow's own figures are in the global route log. The map
# is drawn only inside the viewer's window, hence gui::show.
source $platform/fastroute.tcl
if { [dict exists $settings GRT_LAYER_ADJUSTMENTS] } {
  foreach {layer share} [dict get $settings GRT_LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $share
  }
}
global_route -allow_congestion

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -resolution 0.4 $::env(IMAGE_FILE)
} false
