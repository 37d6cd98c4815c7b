# SLOTS
# Each new or resized gate takes the run of fill cells nearest its first place that is wide enough, in a row within
# a few microns. Nothing else moves, and filler placement fills what the gates leave free at the end. Returns the
# number of fill cells taken out.
proc eco_slots {names position report} {
  global fill_cells
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_cells [$master getName]] < 0} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [$master getWidth] [$inst getName] [$inst getOrient]]
  }
  foreach y [dict keys $rows] { dict set rows $y [lsort -integer -index 0 [dict get $rows $y]] }
  set row_reach [ord::microns_to_dbu 5.0]
  set taken [dict create]
  set largest 0
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [dict get $position $name] target_x target_y
    set best {}
    set best_distance 1e18
    foreach y [dict keys $rows] {
      if {abs($y - $target_y) > $row_reach} continue
      set run {}
      set run_end -1
      foreach filler [concat [dict get $rows $y] [list {-1 0 {} {}}]] {
        lassign $filler x filler_width filler_name orient
        if {$x != $run_end || [dict exists $taken $filler_name]} {
          # A run ends here: try every start in it.
          for {set first 0} {$first < [llength $run]} {incr first} {
            set start [lindex $run $first 0]
            if {$start + $width > $run_end} break
            set distance [expr {abs($start - $target_x) + abs($y - $target_y)}]
            if {$distance >= $best_distance} continue
            set used {}
            foreach piece [lrange $run $first end] {
              if {[lindex $piece 0] >= $start + $width} break
              lappend used [lindex $piece 2]
            }
            set best [list $start $y [lindex $run $first 3] $used]
            set best_distance $distance
          }
          set run {}
          set run_end -1
          if {$x < 0 || [dict exists $taken $filler_name]} continue
        }
        lappend run $filler
        set run_end [expr {$x + $filler_width}]
      }
    }
    if {![llength $best]} {
      puts "ECO FAIL no room for $name near its first place"
      exit 1
    }
    lassign $best x y orient used
    foreach filler_name $used {
      dict set taken $filler_name 1
      odb::dbInst_destroy [$block findInst $filler_name]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set largest [expr {max($largest, $best_distance)}]
  }
  puts [format "ECO %d fill cells give way to %d gates, which stand at most %.1f um from their first places" \
    [dict size $taken] [llength $names] [ord::dbu_to_microns $largest]]
  set handle [open $report w]
  puts $handle [join [lsort [dict keys $taken]] "\n"]
  close $handle
  check_placement -verbose
  global_connect
  return [dict size $taken]
}

# ROUTES
# Only the given nets are routed again. The router leaves the wires of dont_touch nets where they are, so every
# other net is held meanwhile; left free, it moved about 150 neighbours to clear its first-pass violations.
proc eco_route {names report drc} {
  global signal_layer_min signal_layer_max
  set block [ord::get_db_block]
  set touched [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO [dict size $touched] nets to route again"
  set handle [open $report w]
  puts $handle [join [lsort [dict keys $touched]] "\n"]
  close $handle

  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
      lappend held [$net getName]
    }
  }
  set_dont_touch [get_nets $held]
  global_route -end_incremental
  detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $drc -verbose 1 -no_timing
  unset_dont_touch [get_nets $held]
}
