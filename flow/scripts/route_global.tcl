set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

# GLOBAL ROUTE
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out/reports/route_congestion.rpt

# TIMING
# Timing is repaired on the routed database by the ECO, not on global routes. The buffers that repair put on the
# long port and crossing nets here left the router over 250,000 violations, where the same database without them
# routed clean.
estimate_parasitics -global_routing
report_worst_slack -max > $out/reports/route_global_timing.rpt
report_worst_slack -min >> $out/reports/route_global_timing.rpt

# ANTENNAS
repair_antennas
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max >> $out/reports/route_global_timing.rpt
report_tns >> $out/reports/route_global_timing.rpt
report_worst_slack -min >> $out/reports/route_global_timing.rpt
report_tns -min >> $out/reports/route_global_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack >> $out/reports/route_global_timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $out/reports/route_global_timing.rpt
report_design_area >> $out/reports/route_global_timing.rpt

write_guides $out/6_groute.guide
write_db $out/6_groute.odb
write_def $out/6_groute.def
