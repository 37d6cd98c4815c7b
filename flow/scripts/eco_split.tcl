set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/7_vt.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
read_spef $out/7_eco.spef
set block [ord::get_db_block]

# SPLITS
# Each listed net gets a buffer halfway along its routed path, where the old wire leaves free tracks for both halves.
# Only the new buffers move, and only the nets of moved cells are routed again.
set points [split [string trim [read [open $out/split_points.txt]]] "\n"]
set hold [worst_slack -min]
if {[llength $points] || $hold < 0} {
  set where [dict create]
  foreach inst [$block getInsts] {
    dict set where [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
  global_route -start_incremental
  set index 0
  foreach point $points {
    lassign $point net x y
    insert_buffer -net $net -buffer_cell $split_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name split_$index -net_name split_$index
    incr index
  }

  # HOLD
  # The full reroute of the ECO moves some short paths after their hold repair, so hold is mended here once more.
  if {$hold < 0} {
    source $flow_dir/scripts/hold_repair.tcl
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent_max
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $where $name] && [dict get $where $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "SPLIT %d buffers, hold %.1f ps before its repair, %d nets to route again" $index $hold [dict size $touched]]
  global_route -end_incremental

  # ROUTES
  # A first pass can leave a few violations where the buffers stand among dense cells; another pass clears them.
  for {set round 1} {$round <= $split_route_rounds} {incr round} {
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
      -output_drc $out/reports/split_drc.rpt -verbose 1 -no_timing
    set violations [llength [regexp -all -inline {violation type} [read [open $out/reports/split_drc.rpt]]]]
    puts "SPLIT route pass $round: $violations violations"
    if {!$violations} break
  }
} else {
  puts "SPLIT no net to split and no hold to mend"
}

write_db $out/7_split.odb
