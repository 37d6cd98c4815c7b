# Picture of ECO 1.2 on the routed layout: the macros, the cells that the release lacks and the wires of every net
# that the ECO routed again, drawn alone. The other cells and wires are taken out of the loaded copy (nothing is
# written back), and the supply nets are hidden, as in the release's picture.
set eco_dir [file dirname [file normalize [info script]]]
source [file dirname $eco_dir]/flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set released [dict create]
foreach name [split [string trim [read [open $::env(PICTURE_RELEASED)]]] "\n"] { dict set released $name 1 }
set rerouted [dict create]
foreach file [split $::env(PICTURE_NETS)] {
  foreach name [split [string trim [read [open $file]]] "\n"] { dict set rerouted $name 1 }
}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $released $name] || [string match "ECO_FILL_*" $name]} {
    odb::dbInst_destroy $inst
  } else {
    incr added
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $rerouted [$net getName]]} {
    incr wires
  } else {
    odb::dbWire_destroy $wire
  }
}
puts "PICTURE $added added cells and $wires rerouted nets drawn"
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
