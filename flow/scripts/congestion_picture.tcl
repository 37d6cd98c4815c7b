source [file dirname [file dirname [file normalize [info script]]]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# GLOBAL ROUTE FOR THE MAP
set_routing_layers -signal $signal_layer_min-$signal_layer_max
global_route -allow_congestion -congestion_report_file $::env(PICTURE_REPORT)

# Routing congestion over the placement, supply mesh hidden
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $::env(PICTURE_PNG)
