set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
source $flow_dir/scripts/kit.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "CLOCK FAIL $text"
}

# ARRIVALS
# Each sink gets its early and late arrival of the rising edge, derates included.
proc arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no $clock arrival at [get_full_name $pin] in corner $corner"
    return {}
  }
  list $early $late
}

# SINK GROUPS
# Port registers are the ends of paths from data inputs and the starts of paths to data outputs. The scan and
# test pins reach every flop and are left out.
set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] {scan*}]
set inputs [lsearch -all -inline -not -glob $inputs {rst_*}]
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] {scan*}]
set port_cells {}
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set report {}
proc line {text} {
  global report
  append report $text\n
}

foreach clock {clk_link clk_sb} {
  set groups [dict create flops {} "port registers" {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[dict exists $port_cells [get_full_name $cell]]} {
      dict lappend groups "port registers" $pin
    } else {
      dict lappend groups flops $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} continue
      dict lappend groups macros $pin
    }
  }
  if {$clock eq "clk_sb"} { dict unset groups macros }

  foreach corner {slow fast} {
    line "$clock, $corner corner (ps)"
    line [format "%-16s %6s %9s %9s %9s %9s %9s %9s" group sinks "early min" "mid min" "mid mean" "mid max" "late max" \
      "mid skew"]
    set all_mid {}
    set all_late {}
    dict for {group pins} $groups {
      if {![llength $pins]} {
        fail "$clock has no $group"
        continue
      }
      set early {}
      set mid {}
      set late {}
      foreach pin $pins {
        set times [arrival $pin $corner $clock]
        if {![llength $times]} continue
        lassign $times a b
        lappend early $a
        lappend late $b
        lappend mid [expr {($a + $b) / 2.0}]
      }
      if {![llength $mid]} continue
      lappend all_mid {*}$mid
      lappend all_late {*}$late
      set low [tcl::mathfunc::min {*}$mid]
      set high [tcl::mathfunc::max {*}$mid]
      line [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] [tcl::mathfunc::min {*}$early] \
        $low [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}] $high [tcl::mathfunc::max {*}$late] [expr {$high - $low}]]
    }
    if {![llength $all_mid]} continue
    # Insertion and skew are read midway between the early and the late arrival, where the derates cancel.
    set insertion [tcl::mathfunc::max {*}$all_mid]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_mid]}]
    line [format "insertion %.1f, skew %.1f, latest late arrival %.1f" $insertion $skew [tcl::mathfunc::max {*}$all_late]]
    line ""
    if {$clock ne "clk_link"} continue
    if {[tcl::mathfunc::min {*}$all_mid] <= 0.0} { fail "$clock has a sink with no tree delay in corner $corner" }
    if {$insertion > $clock_insertion_max} {
      fail [format "$clock insertion %.1f ps in corner %s exceeds %d ps" $insertion $corner $clock_insertion_max]
    }
    if {$skew > $clock_skew_max} {
      fail [format "$clock skew %.1f ps in corner %s exceeds %d ps" $skew $corner $clock_skew_max]
    }
  }
}

set channel [open $::env(CHECK_REPORT) w]
puts -nonewline $channel $report
close $channel
puts -nonewline $report
puts "CLOCK [expr {[llength $failures] ? "FAIL" : "PASS"}] with [llength $failures] faults"
if {[llength $failures]} { exit 1 }
