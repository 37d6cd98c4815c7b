set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/7_split.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DRC
drt::check_drc -output_file $out/reports/final_drc.rpt

# DATABASE
# The database and DEF are written before any extraction, which drops the router's patches.
write_db $out/8_final.odb
write_def $out/8_final.def

# The netlist leaves out the fill and tap cells, which carry no logic.
write_verilog -remove_cells [concat $fill_cells $tap_master] $out/8_final.v
