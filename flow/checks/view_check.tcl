set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
set corner $::env(VIEW_CORNER)
set kit_corners [list $corner]
source $flow_dir/scripts/kit.tcl
set views $::env(CHECK_VIEWS)
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $views/func_${corner}_nodrive.sdc
set_propagated_clock [all_clocks]
read_spef $views/d2d_adapter_$corner.spef

# PORT GROUPS
# The groups follow the port budgets of the functional constraints.
set interfaces {
  rdi      {rdi_pl_*}                                        {rdi_lp_*}
  fdi0     {fdi0_lp_*}                                       {fdi0_pl_*}
  fdi1     {fdi1_lp_*}                                       {fdi1_pl_*}
  sideband {sb_rx_data* sb_rx_sop sb_rx_valid sb_tx_ready}  {sb_tx_data* sb_tx_sop sb_tx_valid sb_rx_ready}
}

set channel [open $::env(CHECK_OUT) w]
proc record {args} {
  global channel
  puts $channel [join $args \t]
}

# A port without a path reads as infinite.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc figure {port property} {
  set value [get_property $port $property]
  if {[finite $value]} { return [format %.4f $value] }
  return none
}

# MAPPING
# A setup or hold arc of the model is the margin of the worst path from its port, derates included, with neither the
# port's budget nor the clock uncertainty in it:
#   setup = period - setup uncertainty - port arrival (late) - setup slack
#   hold  = port arrival (early) - hold uncertainty - hold slack
# The port arrival is the input delay counted from the reference register's clock arrival. The timer credits these
# paths with no clock reconvergence, as their launch is an input delay. The uncertainty is read from the worst path
# of each group and holds for every port in it.
proc clock_terms {port check} {
  with_output_to_variable text {
    report_checks -from $port -path_delay $check -format full -digits 4
  }
  set uncertainty 0.0
  set arrival ""
  set clock ""
  set name [get_full_name $port]
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words end-1 end] eq [list clock uncertainty]} { set uncertainty [lindex $words 0] }
    if {[lrange $words end-1 end] eq [list $name (in)]} { set arrival [lindex $words 1] }
  }
  regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> clock
  if {$arrival eq "" || $clock eq ""} { return {} }
  list $clock [expr {abs($uncertainty)}] $arrival
}

# CLOCK PORTS
foreach clock {clk_link clk_sb} {
  set port [get_ports $clock]
  record clock $clock [figure $port slew_max_rise] [figure $port slew_max_fall]
}

# INPUTS
foreach {interface inputs outputs} $interfaces {
  set ports [get_ports $inputs]
  foreach check {max min} {
    set worst {}
    set worst_slack 1e30
    foreach port $ports {
      foreach rf {rise fall} {
        set slack [get_property $port slack_${check}_$rf]
        if {[finite $slack] && $slack < $worst_slack} {
          set worst_slack $slack
          set worst $port
        }
      }
    }
    if {$worst eq ""} {
      record missing $interface $check "no timed path from the inputs"
      continue
    }
    set terms [clock_terms $worst $check]
    if {![llength $terms]} {
      record missing $interface $check "no path report from [get_full_name $worst]"
      continue
    }
    lassign $terms clock uncertainty arrival
    record path $interface $check [get_full_name $worst] $clock $uncertainty $arrival [format %.4f $worst_slack]
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      set values {}
      foreach rf {rise fall} {
        set slack [get_property $port slack_${check}_$rf]
        set start [get_property $port arrival_${check}_$rf]
        if {![finite $slack] || ![finite $start]} {
          lappend values none
        } elseif {$check eq "max"} {
          lappend values [format %.4f [expr {$period - $uncertainty - $start - $slack}]]
        } else {
          lappend values [format %.4f [expr {$start - $uncertainty - $slack}]]
        }
      }
      set arc [dict get {max setup min hold} $check]
      record input $interface [get_full_name $port] $clock $arc {*}$values \
        [figure $port slew_${check}_rise] [figure $port slew_${check}_fall]
    }
  }
}

# OUTPUTS
# Unlike its checks, the model's clock-to-output arcs carry none of the block's derates, because the integrator
# derates them as cell delays. The outputs are therefore timed again with the derates taken out, at the loads of
# the constraints.
unset_timing_derate
foreach {interface inputs outputs} $interfaces {
  foreach port [get_ports $outputs] {
    set clocks [lmap clock [get_property $port clock_domains] { get_name $clock }]
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    record output $interface [get_full_name $port] [join $clocks ,] [format %.4f $load] \
      [figure $port arrival_max_rise] [figure $port arrival_max_fall] \
      [figure $port arrival_min_rise] [figure $port arrival_min_fall]
  }
}

record done $corner
close $channel
