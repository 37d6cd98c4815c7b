set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $eco_dir]/flow
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
source $eco_dir/eco_steps.tcl
set out $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $out/released_cells.txt w]
foreach inst [$block getInsts] { puts $report [$inst getName] }
close $report

# Cells that stand now are locked, so that only the cone's new cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
global_route -start_incremental

# CONE
source $out/cone.tcl
puts "ECO [llength $eco_insts] gates and [llength $eco_nets] nets added, [llength $eco_cut] register inputs cut"

# DEAD GATES
# A cut net that no pin reads any more is removed with its driver, and so on back to the registers.
set removed {}
set lost {}
set queue $eco_cut
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend queue [$input getName]
      lappend lost [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO [llength $removed] dead gates removed"
set report [open $out/removed_cells.txt w]
puts $report [join [lsort $removed] "\n"]
close $report

# FIRST PLACES
# Each new gate starts at the weighted mean place of the cells that it connects to, with wide nets left out. A
# standing cell that the gate drives weighs four times as much as one that drives it, so that the gate sits near
# its loads and the long wire is the input's, which repair can buffer. The new gates settle among themselves
# over a few rounds.
set fanout_limit 16
set load_weight 4
set position [dict create]
set neighbours [dict create]
foreach name $eco_insts {
  set inst [$block findInst $name]
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name} continue
      set weight 1
      if {[$iterm isOutputSignal] && [lsearch -exact $eco_insts $other_name] < 0} { set weight $load_weight }
      lappend others [list $other_name $weight]
      if {![dict exists $position $other_name] && [$other_inst getPlacementStatus] ne "NONE"} {
        dict set position $other_name [$other_inst getLocation]
      }
    }
  }
  dict set neighbours $name $others
}

set fixed [dict keys $position]
set sum_x 0
set sum_y 0
foreach name $fixed {
  lassign [dict get $position $name] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center [list [expr {$sum_x / [llength $fixed]}] [expr {$sum_y / [llength $fixed]}]]
foreach name $eco_insts { dict set position $name $center }

for {set round 0} {$round < 20} {incr round} {
  foreach name $eco_insts {
    set total 0
    set sum_x 0
    set sum_y 0
    foreach other [dict get $neighbours $name] {
      lassign $other other_name weight
      if {![dict exists $position $other_name]} continue
      lassign [dict get $position $other_name] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr total $weight
    }
    if {$total} { dict set position $name [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] }
  }
}
# A gate whose registers are known starts by them instead: the mean above drifts toward far sources, and a cone
# spread along that wire missed setup by 138 ps.
dict for {name place} $eco_hint { dict set position $name $place }
foreach name $eco_insts {
  lassign [dict get $position $name] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# REPAIR
# Slew, setup and hold are repaired on the first places, before the gates are legalized. Every standing cell and
# every net that no new gate touches is held, so the repair can only size the new gates and buffer their nets.
# The clock tree stays as it is.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

set new_set [dict create]
foreach name $eco_insts { dict set new_set $name 1 }
set standing {}
set standing_set [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set standing_set $name 1
  if {![dict exists $new_set $name] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    lappend standing $name
  }
}
set_dont_touch [get_cells $standing]
# A new register joins a clock net of the tree, which stays held.
set open_nets [dict create]
foreach name $eco_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { dict set open_nets [$net getName] 1 }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} { lappend held_nets [$net getName] }
}
set_dont_touch [get_nets $held_nets]

estimate_parasitics -placement
puts [format "ECO placed slack before repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_pin_swap
source $flow_dir/scripts/hold_repair.tcl
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp -skip_cell_moves
puts [format "ECO placed slack after repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair cells join the new gates, and every new gate keeps its place as the first place of its slot.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $standing_set $name] || [dict exists $new_set $name]} continue
  lappend added $name
}
puts "ECO [llength $added] cells added by repair"
# Setup repair can also take out buffers of the cone.
set kept {}
foreach name [concat $eco_insts $added] {
  if {[$block findInst $name] ne "NULL"} { lappend kept $name }
}
set eco_insts $kept
foreach name $eco_insts {
  dict set position $name [[$block findInst $name] getLocation]
}
unset_dont_touch [get_cells $standing]
unset_dont_touch [get_nets $held_nets]

# SLOTS AND ROUTES
# Every released cell is unlocked again first, so that the database keeps its own placement status.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
eco_slots $eco_insts $position $out/cone_removed_fill.txt

# Only the nets that gained or lost a pin are routed again. The removed gates took their nets with them.
set touched [dict create]
foreach name $eco_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach name [concat $eco_cut $lost] { dict set touched $name 1 }
eco_route [dict keys $touched] $out/cone_rerouted_nets.txt $out/reports/cone_drc.rpt $eco_insts

write_db $out/8_cone.odb
