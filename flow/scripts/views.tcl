set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
set corner $::env(VIEW_CORNER)
set kit_corners [list $corner]
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
set views $out/views
read_db $out/8_final.odb
set ::clock_tree_built 1

# Each view says where it comes from.
proc stamp_view {path first_line} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  regsub -all -line {^(/\* |# )generated-by: [^\n]*\n} $text {} text
  puts -nonewline $channel "$first_line\n$text"
  close $channel
}

# SDC BY MODE
# The mode's constraints are written as the timer holds them behind the tree, port references resolved.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc $flow_dir/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/d2d_adapter_$mode.sdc
  stamp_view $views/d2d_adapter_$mode.sdc "# Written by make views (flow/scripts/views.tcl) for the $mode mode."
  exit
}

# CONSTRAINTS
# A timing view would count the driving cell of the clock port into every arc, so the copy that it is written
# from has no set_driving_cell.
set channel [open $flow_dir/constraints/func.sdc]
set text [read $channel]
close $channel
set channel [open $views/func_${corner}_nodrive.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $channel $line }
}
close $channel
read_sdc $views/func_${corner}_nodrive.sdc
set_propagated_clock [all_clocks]
read_spef $views/d2d_adapter_$corner.spef

# TIMING MODEL
write_timing_model -corner $corner -library_name d2d_adapter_$corner $views/d2d_adapter_$corner.lib
stamp_view $views/d2d_adapter_$corner.lib \
  "/* Written by make views (flow/scripts/views.tcl) from the routed database at the $corner corner. */"

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/d2d_adapter.lef
  stamp_view $views/d2d_adapter.lef "# Written by make views (flow/scripts/views.tcl) from the routed database."
}
