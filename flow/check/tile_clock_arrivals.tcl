source flow/common/load.tcl
if {[llength $corners] != 1} {
  error "tile_clock_arrivals: name one corner in MTR_CORNERS"
}
set corner [dict get $corner_tags $corners]
set stage 5_1_grt
if {[info exists ::env(MTR_STAGE)]} {
  set stage $::env(MTR_STAGE)
}
load_stage $stage.odb
if {![grt::have_routes]} {
  error "tile_clock_arrivals: $stage.odb has no global routes"
}
estimate_parasitics -global_routing

proc driver_pin {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

# Clock gate above a register, or ungated
proc gate_of {pin} {
  set node $pin
  while {[set driver [driver_pin $node]] ne ""} {
    set inst [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $inst ref_name]]} {
      return [get_full_name $inst]
    }
    set node [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $node] != 1} {
      error "tile_clock_arrivals: [get_full_name $inst] in the clock tree has [llength $node] inputs"
    }
  }
  return ungated
}

# LATE ARRIVALS
# Late arrivals carry the SDC's 5% derate. The mean is also given midway between early
# and late, as the port budgets count it.
set late {}
set middle {}
set groups {}
set gate_of_net {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $gate_of_net $net]} {
    dict set gate_of_net $net [gate_of $pin]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq "-INF"} {
    error "tile_clock_arrivals: no clock arrival at [get_full_name $pin]"
  }
  lappend late $arrival
  lappend middle [expr {($arrival + [get_property $pin arrival_min_rise]) / 2}]
  dict lappend groups [dict get $gate_of_net $net] $arrival
}
if {![llength $late]} {
  error "tile_clock_arrivals: no register clock pins"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set earliest [tcl::mathfunc::min {*}$late]
set latest [tcl::mathfunc::max {*}$late]
puts [format "%s registers %d, late arrival %.1f to %.1f ps, spread %.1f ps, mean %.1f ps, mean of early and late %.1f ps" \
  $corner [llength $late] $earliest $latest [expr {$latest - $earliest}] [mean $late] [mean $middle]]

# GROUPS
set report [open $build/reports/${stage}_clock_groups_$corner.txt w]
set group_means {}
set inside {}
dict for {gate arrivals} $groups {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  lappend group_means [mean $arrivals]
  lappend inside [expr {$high - $low}]
  puts $report [format "%-50s %4d %7.1f %7.1f %7.1f" $gate [llength $arrivals] $low $high [mean $arrivals]]
}
close $report
puts [format "%s groups %d, group means %.1f to %.1f ps, spread %.1f ps, widest group %.1f ps" \
  $corner [dict size $groups] [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means] \
  [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}] \
  [tcl::mathfunc::max {*}$inside]]

# CELLS
set cells 0
set builder_delays 0
set balance_delays 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *delaybuf_* [$inst getName]]} {
    incr builder_delays
  } elseif {[string match *clock_delay* [$inst getName]]} {
    incr balance_delays
  }
}
puts "$corner cells $cells, builder's delay buffers $builder_delays, balance delay buffers $balance_delays"
puts [format "%s worst setup %.2f ps, worst hold %.2f ps" $corner [worst_slack -max] [worst_slack -min]]
