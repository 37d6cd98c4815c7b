set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
set out $::env(FLOW_OUT)
read_db $out/2_setup.odb
read_sdc $flow_dir/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# GLOBAL PLACEMENT
global_placement -density $place_density -skip_io

# PIN REGISTERS
# Each data register of stack 0's receive output and of both stacks' transmit input is put below its own pin, the
# 16 of a lane in 16 rows, and held there while the rest is placed. The buses then cross the die register to
# register. With all of them in the top rows, both crossing buses ran along the north edge, and the router detoured
# them by up to 240 um where the pins of the two stacks meet. Stack 0's registers therefore stand about 20 um below
# the edge, just above the macro row, so that the receive bus arrives there and stack 1's transmit bus leaves
# along the edge. The legalizer later moves them only to free sites.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]

proc anchor_under_pins {pattern port first_row} {
  global block core row_height
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> bit]} continue
    set pin [lindex [[$block findBTerm "$port\[$bit\]"] getBPins] 0]
    lappend found [list [[$pin getBBox] xMin] $inst]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $found] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {[$core yMax] - ($first_row + $index % 16 + 1) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  if {!$index} { error "no register matches $pattern" }
  puts "PLACE $index registers under the pins of $port"
  return [lmap entry $found { lindex $entry 1 }]
}

set anchored [concat \
  [anchor_under_pins {^u_rx\.u_egress0\.fdi_pl_data\\?\[(\d+)\\?\]} fdi0_pl_data $pin_register_row] \
  [anchor_under_pins {^u_tx\.u_ingress0\.pin_data\\?\[(\d+)\\?\]} fdi0_lp_data [expr {$pin_register_row + 16}]] \
  [anchor_under_pins {^u_tx\.u_ingress1\.pin_data\\?\[(\d+)\\?\]} fdi1_lp_data 0]]

global_placement -density $place_density -timing_driven -routability_driven
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source $flow_dir/scripts/scan_stitch.tcl

# REPAIR AND LEGALIZE
# Sign-off asks for a buffer at every port that switches, and repair alone left 42 configuration ports without one.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max > $out/reports/place_timing.rpt
report_tns >> $out/reports/place_timing.rpt
report_worst_slack -min >> $out/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $out/reports/place_timing.rpt
report_checks -path_delay min -group_path_count 3 >> $out/reports/place_timing.rpt
report_design_area >> $out/reports/place_timing.rpt

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
