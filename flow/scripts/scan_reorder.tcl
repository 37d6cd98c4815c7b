set block [ord::get_db_block]
set sync_pattern {(^|\.)u_\w*sync}

# CHAIN WALK
# From a net, the scan inputs and ports that it reaches through the buffers and inverter pairs that repair put on it.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  list $flops $ports
}

proc read_chain {input output} {
  global block
  set chain {}
  set net [[$block findBTerm $input] getNet]
  while 1 {
    lassign [scan_loads $net] flops ports
    if {$output in $ports && ![llength $flops]} { return $chain }
    if {[llength $flops] != 1} { error "scan reorder: the chain from $input forks or breaks after [llength $chain] flops" }
    set flop [lindex $flops 0]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# Nets that lost every load, with the buffers that drove only them, go.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} { lappend inputs $input }
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unread $input }
}

# LEAF ORDER
# Flops on one clock leaf follow each other, so a shift path shares its clock path up to the leaf and needs no
# hold cell. Leaves keep the order in which the chain first meets them. No synchronizer ends a chain.
proc leaf_order {chain} {
  global sync_pattern
  set groups [dict create]
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered [concat {*}[dict values $groups]]
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index > 0 && [regexp $sync_pattern [[lindex $ordered $index] getName]]} {incr index -1} {}
  if {$index != $last} {
    set flop [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $flop]
  }
  return $ordered
}

# The chain ends keep the port buffers that placement put on them: the first flop takes the net that fed the old
# first flop, and the buffer toward the output port moves to the new last flop.
proc port_buffer {net output} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    if {$output in [lindex [scan_loads $next] 1]} { return $iterm }
  }
  return ""
}

proc restitch {old_chain chain input output} {
  global block
  set old {}
  set net [[[lindex $old_chain 0] findITerm SI] getNet]
  foreach flop $chain {
    set pin [$flop findITerm SI]
    lappend old [[$pin getNet] getName]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set tail [[[lindex $old_chain end] findITerm QN] getNet]
  set buffer [port_buffer $tail $output]
  set port [$block findBTerm $output]
  if {$buffer ne ""} {
    if {$tail ne $net} {
      $buffer disconnect
      $buffer connect $net
    }
  } else {
    lappend old [[$port getNet] getName]
    $port disconnect
    $port connect $net
  }
  foreach name [lsort -unique $old] {
    set stale [$block findNet $name]
    if {$stale ne "NULL"} { remove_unread $stale }
  }
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

# CHAINS
set before 0
set after 0
set ends {}
for {set index 0} {$index < $scan_link_chains} {incr index} {
  lappend ends "scan_in\[$index\]" "scan_out\[$index\]"
}
lappend ends scan_sb_in scan_sb_out
foreach {input output} $ends {
  set chain [read_chain $input $output]
  set ordered [leaf_order $chain]
  incr before [leaf_changes $chain]
  incr after [leaf_changes $ordered]
  restitch $chain $ordered $input $output
}
puts "SCAN reordered by clock leaf: $before leaf changes along the chains before, $after after"
