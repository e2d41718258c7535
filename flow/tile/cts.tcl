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

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from the
# mean arrival at the registers, and once more after the balance below.
set ::clock_tree_built 1
read_sdc constraints/mtr_tile.sdc
set_propagated_clock [all_clocks]

# LATENCY BALANCE
# The tree builder evens out the clock gates' trees with whole BUFx12 delays on its own
# wire model, which leaves the register groups behind the 83 gates up to 50 ps apart at
# SS on global routes, against about 17 ps within a group. Each group is moved towards
# one target from arrivals on a global route: an early group gets a chain of SLVT
# buffers at its gate's clock pin (for the ungated registers, at their tree's root), and
# a late one takes its clock from higher up the tree, past the builder's delay buffers.
# A group moves only as far as the setup slack at SS and the hold slack at FF of the
# paths between it and each other group allow, so that the balance takes no skew away
# from a critical path.

# Delay of each cell at a clock gate's clock pin at SS, in ps
set delay_cells [dict create BUFx6f 14.3 BUFx4f 15.9 BUFx3 16.9 BUFx2 19.8 BUFx5 20.1 \
  BUFx12 21.1 BUFx8 21.3 BUFx4 23.7]

# Limits of a move, in ps. A path between two groups keeps its setup slack at SS down to
# the setup floor, and its hold slack at FF down to the hold floor or loses at most the
# hold allowance, since the hold repair follows. The setup floor is high because the
# repairs after this stage add delay that it cannot see: paths from the setup stage's
# stage_gate[4] group to the reciprocal's stage_gate[3] group had about 19 ps of slack on
# the builder's tree here, and one of them (normal_x to product_pair_4) read -68.2 ps
# after the global-route stage's fanout repair, before its last setup pass.
set setup_floor 100.0
set hold_floor 5.0
set hold_allowance 16.0

# FF to SS delay of the SLVT tree, the error that building a shift from cells may add
# to a pair, and the longest delay added
set fast_ratio 0.62
set rounding [dict create setup 1.0 hold 3.0]
set highest 60.0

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
set group_of_inst {}
set root_of_net {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set leaf [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $root_of_net $leaf]} {
    set node $pin
    set root $pin
    while {[set driver [driver_pin $node]] ne ""} {
      set parent [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $parent ref_name]]} {
        set root [input_pin $parent CLK]
        break
      }
      set node [input_pin $parent A]
      if {![string match *delaybuf_* [get_full_name $parent]]} {
        set root $node
      }
    }
    dict set root_of_net $leaf [get_full_name $root]
    dict set group_roots [get_full_name $root] $root
  }
  dict lappend group_pins [dict get $root_of_net $leaf] $pin
  dict set group_of_inst [get_full_name $inst] [dict get $root_of_net $leaf]
}

# A clock gate's enable is captured by the group that the gate drives
dict for {name root} $group_roots {
  set inst [get_cells -of_objects $root]
  if {[string match ICG* [get_property $inst ref_name]]} {
    dict set group_of_inst [get_full_name $inst] $name
  }
}

proc group_windows {} {
  set windows {}
  dict for {root pins} $::group_pins {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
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

# Chains of up to four cells by their delay, the fewest cells for each delay
set chain_table {{0.0 {}}}
set previous {{}}
for {set length 1} {$length <= 4} {incr length} {
  set longer {}
  foreach chain $previous {
    foreach cell [dict keys $delay_cells] {
      if {[llength $chain] && [lsearch [dict keys $delay_cells] $cell] < [lsearch [dict keys $delay_cells] [lindex $chain end]]} {
        continue
      }
      set next [concat $chain $cell]
      lappend longer $next
      lappend chain_table [list [tcl::mathop::+ {*}[lmap part $next {dict get $delay_cells $part}]] $next]
    }
  }
  set previous $longer
}
set chain_table [lsort -real -index 0 $chain_table]

# The chain nearest to a delay: {delay chain}
proc delay_chain {delay} {
  set best {0.0 {}}
  foreach entry $::chain_table {
    if {abs([lindex $entry 0] - $delay) < abs([lindex $best 0] - $delay) - 0.01} {
      set best $entry
    }
  }
  return $best
}

# Points above a root past the builder's delay buffers, with the time gained at each:
# {gain pin}
proc raise_points {root} {
  set now [get_property $root arrival_max_rise]
  set points {}
  set node $root
  while {[set driver [driver_pin $node]] ne ""} {
    set inst [get_cells -of_objects $driver]
    if {![string match *delaybuf_* [get_full_name $inst]]} {
      break
    }
    set node [input_pin $inst A]
    lappend points [list [expr {$now - [get_property $node arrival_max_rise]}] $node]
  }
  return $points
}

# A shift made of a raise and a chain: {shift gain chain pin}, the pin being the point
# that the root is raised to
proc make_shift {root wanted} {
  set points [dict get $::raise_points $root]
  if {$wanted >= -7.0 || ![llength $points]} {
    if {$wanted < 0} {
      return {0.0 0.0 {} {}}
    }
    lassign [delay_chain $wanted] length chain
    return [list $length 0.0 $chain {}]
  }
  set best {0.0 0.0 {} {}}
  foreach point $points {
    lassign $point gain pin
    set rest [expr {$wanted + $gain}]
    lassign {0.0 {}} length chain
    if {$rest > 0} {
      lassign [delay_chain $rest] length chain
    }
    set shift [expr {$length - $gain}]
    if {abs($shift - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $shift $gain $chain $pin]
    }
  }
  return $best
}

# Worst slack between each pair of groups, {{launch capture} slack}. Port paths are left
# out: their budgets count from the register nearest the mean, and the target keeps the
# mean close.
proc group_at {pin} {
  set name [get_full_name $pin]
  set split [string last / $name]
  if {$split < 0} {
    return ""
  }
  set inst [string range $name 0 [expr {$split - 1}]]
  if {[dict exists $::group_of_inst $inst]} {
    return [dict get $::group_of_inst $inst]
  }
  return ""
}

proc pair_slacks {delay scene limit} {
  set pairs {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                  -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $limit] {
    set launch [group_at [get_property $path startpoint]]
    set capture [group_at [get_property $path endpoint]]
    if {$launch eq "" || $capture eq "" || $launch eq $capture} {
      continue
    }
    set slack [get_property $path slack]
    set key [list $launch $capture]
    if {![dict exists $pairs $key] || $slack < [dict get $pairs $key]} {
      dict set pairs $key $slack
    }
  }
  return $pairs
}

proc mean_shift {shifts} {
  set sum 0.0
  dict for {root shift} $shifts {
    set sum [expr {$sum + $shift * [llength [dict get $::group_pins $root]]}]
  }
  return [expr {$sum / $::register_count}]
}

# Time by which a pair's path would fall below what is allowed, at SS. Setup loses what
# the launch moves later than the capture, and hold the reverse at the FF ratio. A hold
# path may lose up to the hold allowance at FF, since the hold repair follows.
proc allowed {kind slack} {
  if {$kind eq "setup"} {
    return [expr {max(0.0, $slack - $::setup_floor)}]
  }
  return [expr {max($::hold_allowance, $slack - $::hold_floor) / $::fast_ratio}]
}

proc pair_excess {kind pair shifts} {
  lassign $pair launch capture
  set loss [expr {[dict get $shifts $launch] - [dict get $shifts $capture]}]
  if {$kind eq "hold"} {
    set loss [expr {-$loss}]
  }
  return [expr {$loss - [dict get $::allowances $kind $pair]}]
}

# Moves a shift by a step inside its group's bounds, and returns the part of the step
# that was taken
proc step_shift {name root step} {
  upvar $name shifts
  set old [dict get $shifts $root]
  set new [expr {min(max($old + $step, [dict get $::lowest $root]), $::highest)}]
  dict set shifts $root $new
  return [expr {$new - $old}]
}

# Shifts towards the target that every pair allows. A failing pair's two ends move
# towards each other, each by half, or the whole way for the one that can. Shifts are
# then made of cells, and pairs that the rounding breaks are tightened and solved again.
proc solve_shifts {target} {
  set shifts [dict map {root window} $::windows {expr {$target - [centre $window]}}]
  dict for {root shift} $shifts {
    step_shift shifts $root 0
  }
  set tighter {}
  for {set round 0} {$round < 4} {incr round} {
    for {set sweep 0} {$sweep < 50} {incr sweep} {
      set worst 0.0
      foreach kind {setup hold} {
        set sign [expr {$kind eq "setup" ? 1 : -1}]
        dict for {pair slack} [dict get $::pairs $kind] {
          set excess [pair_excess $kind $pair $shifts]
          if {[dict exists $tighter $kind $pair]} {
            set excess [expr {$excess + [dict get $tighter $kind $pair]}]
          }
          if {$excess < 0.02} {
            continue
          }
          set worst [expr {max($worst, $excess)}]
          lassign $pair launch capture
          set taken [step_shift shifts $launch [expr {-$sign * $excess / 2}]]
          set taken [expr {abs($taken) + abs([step_shift shifts $capture [expr {$sign * $excess / 2}]])}]
          set excess [expr {$excess - $taken}]
          if {$excess >= 0.02} {
            set excess [expr {$excess - abs([step_shift shifts $launch [expr {-$sign * $excess}]])}]
          }
          if {$excess >= 0.02} {
            step_shift shifts $capture [expr {$sign * $excess}]
          }
        }
      }
      if {$worst < 0.05} {
        break
      }
    }
    set made [dict map {root shift} $shifts {make_shift $root $shift}]
    set made_shifts [dict map {root entry} $made {lindex $entry 0}]
    set broken 0
    foreach kind {setup hold} {
      dict for {pair slack} [dict get $::pairs $kind] {
        set excess [pair_excess $kind $pair $made_shifts]
        if {$excess > [dict get $::rounding $kind]} {
          set before [expr {[dict exists $tighter $kind $pair] ? [dict get $tighter $kind $pair] : 0.0}]
          dict set tighter $kind $pair [expr {$before + $excess}]
          incr broken
        }
      }
    }
    if {!$broken} {
      break
    }
  }
  return [list $made $broken]
}

proc predicted_spread {windows shifts} {
  set early [tcl::mathfunc::min {*}[lmap {root window} $windows {expr {[lindex $window 0] + [dict get $shifts $root]}}]]
  set late [tcl::mathfunc::max {*}[lmap {root window} $windows {expr {[lindex $window 1] + [dict get $shifts $root]}}]]
  return [expr {$late - $early}]
}

# Global route of the tree, as in the global-route stage. Without the pin access
# points, the groups' arrivals read from 10 ps earlier to 13 ps later than that stage's.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.25
pin_access
global_route
estimate_parasitics -global_routing
set windows [group_windows]
report_windows "builder's tree" $windows
set register_count [llength [concat {*}[dict values $group_pins]]]

set raise_points {}
dict for {root pin} $group_roots {
  dict set raise_points $root [raise_points $pin]
}

set pairs [dict create setup [pair_slacks max slow [expr {$setup_floor + 60}]] \
  hold [pair_slacks min fast [expr {$hold_floor + 40}]]]
set allowances {}
foreach kind {setup hold} {
  dict for {pair slack} [dict get $pairs $kind] {
    dict set allowances $kind $pair [allowed $kind $slack]
  }
}
puts "latency balance: [dict size [dict get $pairs setup]] group pairs within reach of setup, [dict size [dict get $pairs hold]] of hold"

# A group moves earlier at most by its largest raise
set lowest {}
dict for {root points} $raise_points {
  dict set lowest $root [expr {[llength $points] ? -[lindex $points end 0] : 0.0}]
}

# The target leaves the least spread after the limits, with a mean shift of 4 ps
# counted as 1 ps of spread.
set centres [lmap {root window} $windows {centre $window}]
set best_score ""
for {set target [tcl::mathfunc::min {*}$centres]} {$target <= [tcl::mathfunc::max {*}$centres]} {set target [expr {$target + 1.0}]} {
  lassign [solve_shifts $target] made broken
  set shifts [dict map {root entry} $made {lindex $entry 0}]
  set spread [predicted_spread $windows $shifts]
  set mean [mean_shift $shifts]
  set score [expr {$spread + abs($mean) / 4 + 100 * $broken}]
  if {$best_score eq "" || $score < $best_score} {
    set best_score $score
    set best [list $target $made $spread $mean $broken]
  }
}
lassign $best target made spread mean broken
puts [format "latency balance: target %.1f ps, predicted spread %.1f ps, mean shift %+.1f ps, %d pairs past the rounding" $target $spread $mean $broken]

proc add_chain {root chain} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $root]] getBBox]
  set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  set added {}
  foreach cell $chain {
    lappend added [insert_buffer -buffer_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_SL] 0] \
      -load_pins $root -location $location -buffer_name clock_delay]
  }
  return $added
}

# Chains go in first: an insert_buffer after a pin has moved to another net stops on
# EST-0104. A raised group's chain then moves with its root to the raise point.
global_route -start_incremental
set chains {}
dict for {root entry} $made {
  dict set chains $root [add_chain [dict get $group_roots $root] [lindex $entry 2]]
}
set raised 0
dict for {root entry} $made {
  lassign $entry shift gain chain point
  if {$gain == 0} {
    continue
  }
  set top [dict get $group_roots $root]
  if {[llength [dict get $chains $root]]} {
    set top [input_pin [lindex [dict get $chains $root] 0] A]
  }
  disconnect_pin [get_nets -of_objects $top] $top
  connect_pin [get_nets -of_objects $point] $top
  incr raised
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set moved_windows [group_windows]
report_windows "$raised groups raised, chains sized from the table" $moved_windows

# Groups before and after, and the pairs that the chains took past their limits
set report [open $build/reports/4_cts_clock_groups.txt w]
dict for {root window} $moved_windows {
  puts $report [format "%-55s %4d %7.1f %7.1f %7.1f %7.1f" $root [llength [dict get $group_pins $root]] \
    {*}[dict get $windows $root] {*}$window]
}
close $report
set shifts [dict map {root window} $moved_windows {expr {[centre $window] - [centre [dict get $windows $root]]}}]
set failing 0
foreach kind {setup hold} {
  dict for {pair slack} [dict get $pairs $kind] {
    set excess [pair_excess $kind $pair $shifts]
    if {$excess > [dict get $rounding $kind]} {
      puts [format "latency balance: %s from %s to %s %.1f ps past its limit" $kind {*}$pair $excess]
      incr failing
    }
  }
}
set added [llength [concat {*}[dict values $chains]]]
puts [format "latency balance: %d delay buffers in %d groups, target %.1f ps, mean shift %+.1f ps, %d group pairs past their limit" \
  $added [llength [lsearch -all -not [dict values $chains] {}]] $target [mean_shift $shifts] $failing]

# SDC on the balanced tree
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
