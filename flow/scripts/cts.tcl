set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/3_place.odb
read_sdc $flow_dir/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# The platform prices clock wires at about M2, while the trunk runs on M5 at under half the resistance.
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK TREES
# The tree is built of SLVT buffers. Repair takes no SLVT cell, and only the last ECO swaps cells to SLVT.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_bound
set_dont_use $slvt_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# MACRO CLOCKS
# The tree builder can clock the subtrees behind the macro clock gates early. Buffers after each gate bring its
# macro pins to the mean register arrival at the slow corner, until one more buffer would overshoot by more than
# it gains.
proc mid_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk_link \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk_link arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc macro_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[macro_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

set target [mean_clock_arrival clk_link slow]
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set pins [macro_clock_pins $net]
  if {![llength $pins]} continue
  lassign [$gate getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set step $macro_clock_tolerance
  set added 0
  while 1 {
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { mid_arrival $pin slow }]] / [llength $pins]}]
    if {$added} { set step [expr {$arrival - $before}] }
    if {$target - $arrival < $step / 2.0 || $added == $macro_clock_buffers_max} break
    set before $arrival
    set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
    insert_buffer -net [$net getName] -buffer_cell $macro_clock_buffer -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "MACRO CLOCK %s: %d pins at %.1f ps against %.1f, %d buffers" [$gate getName] [llength $pins] \
    $arrival $target $added]
}

# SCAN ORDER
source $flow_dir/scripts/scan_reorder.tcl

# PORT BUDGETS
# The port delays now count from the mean arrival at the registers, so the constraints are read once more.
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
source $flow_dir/scripts/hold_repair.tcl
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent_max
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency > $out/reports/cts_clock.rpt
report_clock_skew >> $out/reports/cts_clock.rpt
report_clock_skew -hold >> $out/reports/cts_clock.rpt
report_worst_slack -max > $out/reports/cts_timing.rpt
report_tns >> $out/reports/cts_timing.rpt
report_worst_slack -min >> $out/reports/cts_timing.rpt
report_tns -min >> $out/reports/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $out/reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/reports/cts_timing.rpt
report_design_area >> $out/reports/cts_timing.rpt

write_db $out/5_cts.odb
write_def $out/5_cts.def
write_sdc $out/5_cts.sdc
