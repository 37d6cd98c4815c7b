set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/7_eco.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/7_eco.spef

# SLVT SWAPS
# The cells on paths that still miss setup, and the drivers of pins over the slew limit, take their SLVT twins. A
# twin differs from its LVT cell only in the threshold implant, so no cell or wire moves and the routes stand.
# Hold is read at the fast corner, in ps as the constraints give it.
proc swap_to_slvt {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} { return 0 }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin

  # A faster cell also shortens hold paths through it, so the swap is undone where it leaves hold below the margin.
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $::hold_margin} {
      $inst swapMaster $master
      return 0
    }
  }
  return 1
}

proc slew_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [$driver instance]]
    }
  }
  return $drivers
}

set total 0
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set insts [slew_drivers]
  foreach path_end [find_timing_paths -path_delay max -slack_max $vt_setup_margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} { lappend insts [sta::sta_to_db_inst [$pin instance]] }
    }
  }
  set swapped 0
  foreach inst [lsort -unique $insts] {
    incr swapped [swap_to_slvt $inst]
  }
  incr total $swapped
  puts [format "VT round %d: %d cells to SLVT, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $round $swapped [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  if {!$swapped} break
}
puts "VT $total cells swapped to SLVT"

write_db $out/7_vt.odb

# NETS TO SPLIT
# The router takes some crossing nets far around the north band, and their slew stays over the limit whatever drives
# them. Nets within reach of the limit are listed with their pins, and the routes are written out, so that the next
# stage can put a buffer halfway along each routed path.
set_max_transition $split_slew_limit [current_design]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set to_split [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set to_split [$net getName] $net
}
set channel [open $out/split_nets.txt w]
dict for {name net} $to_split {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    if {[$iterm isOutputSignal]} { set driver $point } else { lappend loads $point }
  }
  puts $channel "$name|$driver|[join $loads ,]"
}
close $channel
puts "VT [dict size $to_split] nets over [format %.0f $split_slew_limit] ps of slew or over a capacitance limit to split"
write_def $out/7_vt.def
