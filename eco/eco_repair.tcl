set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $eco_dir]/flow
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
source $eco_dir/eco_steps.tcl
set out $::env(ECO_OUT)
read_db $out/8_cone.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
read_spef $out/8_cone.spef

# ROUTED SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO routed slack before repair: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup $hold $limits]

# NEW CELLS
# The cells that the release lacks are the ECO's, and only they may change here.
set released [dict create]
foreach name [split [string trim [read [open $out/released_cells.txt]]] "\n"] { dict set released $name 1 }
set new_masters [dict create]
set standing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [concat $fill_cells $tap_master] $master] >= 0} continue
  if {[dict exists $released $name]} {
    lappend standing $name
  } else {
    dict set new_masters $name $master
  }
}

# SLEW ON NEW NETS
# The placed repair judged wires by estimate; a net that a new cell drives and that breaks the slew limit once routed
# gets repeaters, spaced evenly on the line from its driver to each load over the limit. Slew at the end of an
# unbuffered wire grows with the square of its length, so n pieces take it to a 1/n^2 share, and n is chosen to
# leave the repair's slew margin in hand. Released nets keep their buffering.
set slew_limit [sta::max_slew_check_limit]
set repeater_cell BUFx6f_ASAP7_75t_L
set slew_loads {}
foreach name [dict keys $new_masters] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit} { lappend slew_loads [list $iterm $load $slew] }
    }
  }
}
puts [format "ECO %d loads of new nets over the %.0f ps slew limit" [llength $slew_loads] $slew_limit]

if {$setup < $eco_setup_margin || $hold < 0 || [llength $slew_loads]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental

  # Standing cells and the nets that no new cell touches are held, as in the first repair.
  set_dont_touch [get_cells $standing]
  set open_nets [dict create]
  foreach name [dict keys $new_masters] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pins {}
      foreach other [$net getITerms] { lappend pins [[$other getInst] getName]/[[$other getMTerm] getName] }
      dict set open_nets [$net getName] [lsort $pins]
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} { lappend held_nets [$net getName] }
  }
  set_dont_touch [get_nets $held_nets]

  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_pin_swap
  source $flow_dir/scripts/hold_repair.tcl
  repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp -skip_cell_moves

  # Repeaters, after the timing repair, which these nets do not limit: the furthest first, each driving the one after.
  set repeaters 0
  foreach entry $slew_loads {
    lassign $entry driver load slew
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set pieces [expr {int(ceil(sqrt($slew / ($slew_limit * (1.0 - $slew_margin / 100.0)))))}]
    set target [[$load getInst] getName]/[[$load getMTerm] getName]
    for {set i [expr {$pieces - 1}]} {$i >= 1} {incr i -1} {
      set x [ord::dbu_to_microns [expr {$x0 + ($x1 - $x0) * $i / $pieces}]]
      set y [ord::dbu_to_microns [expr {$y0 + ($y1 - $y0) * $i / $pieces}]]
      set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $target] -location [list $x $y] \
        -buffer_name eco_repeater -net_name eco_repeater_net]
      set target [get_full_name $repeater]/A
      incr repeaters
    }
  }
  puts "ECO $repeaters repeaters on [llength $slew_loads] loads over the slew limit"

  unset_dont_touch [get_cells $standing]
  unset_dont_touch [get_nets $held_nets]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Added and resized cells take new slots, and every net that they touch or whose pins changed is routed again.
  set standing_set [dict create]
  foreach name $standing { dict set standing_set $name 1 }
  set moving {}
  set position [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $standing_set $name] || [lsearch -exact [concat $fill_cells $tap_master] $master] >= 0} continue
    if {[dict exists $new_masters $name] && [dict get $new_masters $name] eq $master} continue
    lappend moving $name
    dict set position $name [$inst getLocation]
  }
  puts "ECO [llength $moving] cells added or resized by repair"
  eco_slots $moving $position $out/repair_removed_fill.txt

  set touched [dict create]
  foreach name $moving {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name pins} $open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set now {}
    foreach other [$net getITerms] { lappend now [[$other getInst] getName]/[[$other getMTerm] getName] }
    if {[lsort $now] ne $pins} { dict set touched $name 1 }
  }
  eco_route [dict keys $touched] $out/repair_rerouted_nets.txt $out/reports/repair_drc.rpt $moving
} else {
  puts "ECO nothing to repair"
}

write_db $out/8_repair.odb
