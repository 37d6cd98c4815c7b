set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file dirname $eco_dir]/flow
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(ECO_OUT)
read_db $out/8_repair.odb
set block [ord::get_db_block]

# FILL
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# DRC
drt::check_drc -output_file $out/reports/final_drc.rpt

# DATABASE
# The database and DEF are written before the extraction, which drops the router's patches.
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out/8_final.v
