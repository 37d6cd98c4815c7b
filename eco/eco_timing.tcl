set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $eco_dir]/flow
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(ECO_OUT)
read_db $out/8_final.odb
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/8_final.spef

# PATHS THROUGH THE NEW CELLS
# The new cells are those that the release database lacks.
set released [dict create]
foreach name [split [string trim [read [open $out/released_cells.txt]]] "\n"] { dict set released $name 1 }
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $released [$inst getName]] || [lsearch -exact [concat $fill_cells $tap_master] $master] >= 0} continue
  lappend new_pins {*}[get_pins -quiet [$inst getName]/*]
}
set report $out/reports/cone_timing.rpt
report_checks -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -through $new_pins -group_path_count 5 -format full_clock_expanded >> $report
