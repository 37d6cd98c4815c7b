set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/7_route.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
read_spef $out/7_route.spef

# VIOLATIONS
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO routed slack: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup $hold $limits]
set block [ord::get_db_block]

if {$setup < $eco_setup_margin || $hold < 0 || $limits > 0} {
  # Cells that stand now are locked, so that only new and resized cells move.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  # The ECO routes the whole design again, which moves long wires, so setup is repaired with a margin.
  if {$setup < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
  source $flow_dir/scripts/hold_repair.tcl
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent_max
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # ROUTES
  # Every data wire is removed, and the design is routed again from a new global route. Routing only the nets of
  # new and moved cells among the standing wires, or along guides updated by an incremental global route, left
  # 4,000 to 230,000 violations, while the whole design routes clean in about three minutes. The clock nets keep
  # their routes, which the hold repair was made against: routed again, they took a branch through the crossing
  # and added 17 ps of insertion and 15 ps of hold miss (run 16).
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "ECO $nets nets to route again"
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $out/reports/eco_congestion.rpt
  detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $out/reports/eco_drc.rpt -verbose 1 -no_timing
} else {
  puts "ECO nothing to mend"
}

write_db $out/7_eco.odb
write_def $out/7_eco.def
