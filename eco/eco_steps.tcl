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
# Only the given nets are routed again. The router shifts the wires of nearby nets to make way, even under
# dont_touch, so every net whose wires come within a few microns of a touched net's pins' box is held as a special net
# for the route, with its shapes copied into special wires, which the router takes as fixed. The copies are removed
# afterwards, and each held net must come back with its wire unchanged. A wire that crosses one of the given cells
# would leave its pins without access, so that net is not held, and the router may move it.
proc eco_route {names report drc {cells {}}} {
  global signal_layer_min signal_layer_max
  set block [ord::get_db_block]
  set touched [dict create]
  set margin [ord::microns_to_dbu 3.0]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set low_x 1e12
    set low_y 1e12
    set high_x -1e12
    set high_y -1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set low_x [expr {min($low_x, [$box xMin])}]
      set low_y [expr {min($low_y, [$box yMin])}]
      set high_x [expr {max($high_x, [$box xMax])}]
      set high_y [expr {max($high_y, [$box yMax])}]
    }
    if {$low_x < $high_x} {
      lappend boxes [list [expr {$low_x - $margin}] [expr {$low_y - $margin}] [expr {$high_x + $margin}] [expr {$high_y + $margin}]]
    }
  }
  puts "ECO [dict size $touched] nets to route again"
  set handle [open $report w]
  puts $handle [join [lsort [dict keys $touched]] "\n"]
  close $handle

  # HELD NETS
  set held {}
  set lengths [dict create]
  # The cells' boxes are kept in bins of 10 um, so that each wire shape is compared with the few cells near it.
  set bin [ord::microns_to_dbu 10.0]
  set cell_bins [dict create]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend cell_bins "$bx $by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set over 0
    $shapes begin $wire
    while {!$over && [$shapes next $shape]} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bin}]} {!$over && $bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {!$over && $by <= $y1 / $bin} {incr by} {
          if {![dict exists $cell_bins "$bx $by"]} continue
          foreach cell [dict get $cell_bins "$bx $by"] {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
              set over 1
              break
            }
          }
        }
      }
    }
    if {$over} {
      incr crossing
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        # A via shape gives its bounding box, and the via is placed by its origin.
        set via [$shape getTechVia]
        set low_x 1e12
        set low_y 1e12
        foreach via_box [$via getBoxes] {
          set low_x [expr {min($low_x, [$via_box xMin])}]
          set low_y [expr {min($low_y, [$via_box yMin])}]
        }
        odb::dbSBox_create $copy $via [expr {[$shape xMin] - int($low_x)}] [expr {[$shape yMin] - int($low_y)}] NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    dict set lengths [$net getName] [$wire getLength]
    $net setSpecial
    lappend held $net
  }
  puts "ECO [llength $held] nearby nets held as special nets, $crossing nets over the new cells left free"

  # The router's closing check counts each copied via against its own net's wire as a cut short. Those counts are
  # not real, and the final stage checks the layout again without the copies.
  global_route -end_incremental
  detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $drc -verbose 1 -no_timing

  # RELEASE
  set changed 0
  foreach net $held {
    foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
    $net clearSpecial
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] != [dict get $lengths [$net getName]]} { incr changed }
  }
  if {$changed} {
    puts "ECO FAIL $changed held nets came back with other wires"
    exit 1
  }
}
