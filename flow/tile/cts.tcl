source flow/common/load.tcl
read_db $build/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/mtr_tile.sdc
tile_parasitics
set_dont_use $dont_use_cells

# CLOCK TREE
# One buffer tree from the clk port to the flops and clock gates. Clock nets are
# estimated on M5 (set by tile_parasitics), where the tree is routed. Without sink
# clustering the flops' arrivals at SS spread over 50 ps rather than 71. The buffers
# are SLVT: with LVT the flops sat 279 to 329 ps behind the clk pin, which leaves the
# top too little of the 595 ps insertion delay that the whole hierarchy is allowed.
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_SL
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -repair_clock_nets

# The double-spacing rule stays on the tree from the clk port. The short trees behind
# clock gates lose it: in the vertex store those nets were where the last routing
# markers stood.
set ndr_kept 0
set ndr_dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[regexp {^clknet_\d+_(\d+__leaf_)?clk$} [$net getName]]} {
    incr ndr_kept
  } else {
    $net setNonDefaultRule NULL
    incr ndr_dropped
  }
}
puts "clock nets with double spacing: $ndr_kept kept, $ndr_dropped behind clock gates cleared"
estimate_parasitics -placement
detailed_placement

# LATENCY BALANCE
# The tree builder evens out the clock gates' trees with whole BUFx12 delays on its own
# wire model. That left the register groups behind the 83 gates up to 45 ps apart at SS
# on global routes, against at most 18 ps within a group. Each group is centred on one
# target from arrivals on a global route: an early group gets a chain of SLVT buffers at
# its gate's clock pin (for the ungated registers, at their tree's root), and a late one
# takes its clock from higher up the tree, past the builder's delay buffers, first.
# Note that the target is near the latest group, so the mean arrival, which the port
# budgets count from, moves about 14 ps later at SS.
set_propagated_clock [all_clocks]

# Delay of each cell at a clock gate's clock pin at SS, in ps
set delay_cells [dict create BUFx6f 14.3 BUFx4f 15.9 BUFx3 16.9 BUFx2 19.8 BUFx5 20.1 \
  BUFx12 21.1 BUFx8 21.3 BUFx4 23.7]
set shortest [tcl::mathfunc::min {*}[dict values $delay_cells]]
set longest [tcl::mathfunc::max {*}[dict values $delay_cells]]

proc driver_pin {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc input_pin {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
}

# Register clock pins by the root of their group: a gate's clock pin, or the input of
# the ungated tree's first buffer below the builder's delay buffers
set group_roots {}
set group_pins {}
set root_of_net {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $root_of_net $leaf]} {
    set node $pin
    set root $pin
    while {[set driver [driver_pin $node]] ne ""} {
      set inst [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $inst ref_name]]} {
        set root [input_pin $inst CLK]
        break
      }
      set node [input_pin $inst A]
      if {![string match *delaybuf_* [get_full_name $inst]]} {
        set root $node
      }
    }
    dict set root_of_net $leaf [get_full_name $root]
    dict set group_roots [get_full_name $root] $root
  }
  dict lappend group_pins [dict get $root_of_net $leaf] $pin
}

proc group_windows {} {
  set windows {}
  dict for {root pins} $::group_pins {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    dict set windows $root [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  return $windows
}

proc centre {window} {
  return [expr {([lindex $window 0] + [lindex $window 1]) / 2}]
}

proc report_windows {label windows} {
  set early [tcl::mathfunc::min {*}[lmap window [dict values $windows] {lindex $window 0}]]
  set late [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 1}]]
  puts [format "latency balance, %s: registers %.1f to %.1f ps at SS, spread %.1f ps" $label $early $late \
    [expr {$late - $early}]]
}

# Cells of the chain nearest to a delay: the fewest that reach it, each sized to an
# even share
proc delay_chain {delay} {
  if {$delay < $::shortest / 2} {
    return {}
  }
  set count [expr {max(1, int(ceil($delay / $::longest)))}]
  if {$delay < $count * $::shortest && $count > 1
      && $delay - ($count - 1) * $::longest < $count * $::shortest - $delay} {
    incr count -1
  }
  set chain {}
  set left $delay
  for {set index $count} {$index > 0} {incr index -1} {
    set share [expr {$left / $index}]
    set best ""
    dict for {cell cell_delay} $::delay_cells {
      if {$best eq "" || abs($cell_delay - $share) < abs([dict get $::delay_cells $best] - $share)} {
        set best $cell
      }
    }
    lappend chain $best
    set left [expr {$left - [dict get $::delay_cells $best]}]
  }
  return $chain
}

proc chain_delay {chain} {
  return [tcl::mathop::+ 0 {*}[lmap cell $chain {dict get $::delay_cells $cell}]]
}

proc add_chain {root chain} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $root]] getBBox]
  set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  set made {}
  foreach cell $chain {
    lappend made [insert_buffer -buffer_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_SL] 0] \
      -load_pins $root -location $location -buffer_name clock_delay]
  }
  return $made
}

# Moves a root up the tree until it is at least the given time earlier, or to the last
# of the builder's delay buffers. Returns the time gained.
proc raise_root {root wanted} {
  set now [get_property $root arrival_max_rise]
  set node $root
  set input ""
  while {[set driver [driver_pin $node]] ne ""} {
    set inst [get_cells -of_objects $driver]
    if {![string match *delaybuf_* [get_full_name $inst]]} {
      break
    }
    set node [input_pin $inst A]
    set input $node
    if {$now - [get_property $node arrival_max_rise] >= $wanted} {
      break
    }
  }
  if {$input eq ""} {
    return 0
  }
  set gained [expr {$now - [get_property $input arrival_max_rise]}]
  disconnect_pin [get_nets -of_objects $root] $root
  connect_pin [get_nets -of_objects $input] $root
  return $gained
}

# Global route of the tree, as in the global-route stage
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.25
global_route
estimate_parasitics -global_routing
set windows [group_windows]
report_windows "builder's tree" $windows

# The target is the latest centre among groups with none of the builder's delay
# buffers above them, or up to 15 ps past it, whichever leaves the least spread.
set fixed {}
dict for {root window} $windows {
  set driver [driver_pin [dict get $group_roots $root]]
  if {![string match *delaybuf_* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend fixed [centre $window]
  }
}
set latest [tcl::mathfunc::max {*}$fixed]
set best_spread ""
for {set step 0} {$step <= 60} {incr step} {
  set target [expr {$latest + $step * 0.25}]
  set early ""
  set late ""
  dict for {root window} $windows {
    lassign $window low high
    set need [expr {$target - [centre $window]}]
    set shift [expr {$need < -$shortest / 2 ? $need : [chain_delay [delay_chain $need]]}]
    set early [expr {$early eq "" ? $low + $shift : min($early, $low + $shift)}]
    set late [expr {$late eq "" ? $high + $shift : max($late, $high + $shift)}]
  }
  if {$best_spread eq "" || $late - $early < $best_spread - 0.01} {
    set best_spread [expr {$late - $early}]
    set best_target $target
  }
}

global_route -start_incremental
set chains {}
set raised 0
dict for {root window} $windows {
  set need [expr {$best_target - [centre $window]}]
  if {$need < -$shortest / 2} {
    set need [expr {$need + [raise_root [dict get $group_roots $root] [expr {-$need}]]}]
    incr raised
  }
  dict set chains $root [add_chain [dict get $group_roots $root] [delay_chain $need]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set windows [group_windows]
report_windows "$raised groups raised, chains sized from the table, target [format %.1f $best_target] ps" $windows

# TRIM
# A chain's delay differs from the table by its wire and the slew it drives, and the
# gates' new input pins load the tree less. The target moves by the median error, and
# each group still more than 3 ps off it has one cell of its chain resized, or a chain
# added, by the table.
set errors [lsort -real [lmap {root window} $windows {expr {$best_target - [centre $window]}}]]
set target [expr {$best_target - [lindex $errors [expr {[llength $errors] / 2}]]}]
global_route -start_incremental
set trimmed 0
dict for {root window} $windows {
  set error [expr {$target - [centre $window]}]
  if {abs($error) < 3} {
    continue
  }
  set buffers [dict get $chains $root]
  if {![llength $buffers]} {
    set chain [delay_chain $error]
    if {[llength $chain]} {
      dict set chains $root [add_chain [dict get $group_roots $root] $chain]
      incr trimmed
    }
    continue
  }
  set best_change 0
  foreach buffer $buffers {
    set current [regsub {_ASAP7_75t_SL$} [get_property $buffer ref_name] {}]
    dict for {cell cell_delay} $delay_cells {
      set change [expr {$cell_delay - [dict get $delay_cells $current]}]
      if {abs($error - $change) < abs($error - $best_change)} {
        set best_change $change
        set best_buffer $buffer
        set best_cell $cell
      }
    }
  }
  # replace_cell stops here on EST-0104, so the cell is taken out and inserted anew.
  if {$best_change != 0} {
    set kept [lsearch -all -inline -not -exact $buffers $best_buffer]
    remove_buffers $best_buffer
    dict set chains $root [concat $kept [add_chain [dict get $group_roots $root] $best_cell]]
    incr trimmed
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_windows "$trimmed groups trimmed" [group_windows]
set added [llength [concat {*}[dict values $chains]]]
puts "latency balance: $added delay buffers in [llength [lsearch -all -not [dict values $chains] {}]] groups, target [format %.1f $target] ps"

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/mtr_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency >> $build/reports/4_cts_skew.rpt
write_db $build/4_1_cts_tree.odb
if {[info exists ::env(MTR_TREE_ONLY)]} {
  exit
}

# TIMING REPAIR
# The 8 ps hold margin covers part of the 4 to 6 ps by which hold inside a block
# reads worse in flat timing, and the change from placement estimates to extracted
# wires. A wider margin doubled the hold buffers.
repair_timing -setup -repair_tns 100 -max_passes 200 -setup_margin 10
repair_hold 8
repair_timing -setup -repair_tns 100 -max_passes 100 -setup_margin 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew
report_cells cts $build/reports/cells.txt

write_db $build/4_cts.odb
