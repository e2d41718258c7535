source flow/check/target_layout.tcl

# Cells and taps over the core, as the tile's floorplan sizes it; fill is left out
proc utilization {block} {
  set cells 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_tap $master]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [list [expr {100 * ($cells + $taps) / $core_area}] [expr {$cells / 1e6}] [expr {$taps / 1e6}] [expr {$core_area / 1e6}]]
}

# PLACEMENT
# The specification's 58%, within half a point
set placed build/mtr_tile/3_place.odb
if {[info exists ::env(CHECK_TILE_PLACED_DB)]} {
  set placed $::env(CHECK_TILE_PLACED_DB)
}
set block [open_block "placed utilization" $placed]
if {$block ne "NULL"} {
  lassign [utilization $block] share cells taps core
  set recorded [odb::dbDoubleProperty_find $block floorplan_utilization]
  set floorplan [expr {$recorded eq "NULL" ? "none recorded" : [format %.2f%% [expr {100 * [$recorded getValue]}]]}]
  result "placed utilization" [expr {abs($share - 58.0) <= 0.5}] \
    [format "%.2f%% (target 58.0 +/- 0.5%%): cells %.1f and taps %.1f over a core of %.1f um2 in %s; floorplan %s" \
      $share $cells $taps $core $placed $floorplan]
}

# FINAL
# Shown for information. Above 70% the tile's placement density is at risk, since
# the tree, hold and repair buffers come on top of the placed cells.
set final build/mtr_tile/6_final.odb
if {[info exists ::env(CHECK_TILE_DB)]} {
  set final $::env(CHECK_TILE_DB)
}
set block [open_block "final utilization" $final]
if {$block ne "NULL"} {
  lassign [utilization $block] share cells taps core
  result "final utilization" [expr {$share <= 70.0}] \
    [format "%.2f%%, cells %.1f and taps %.1f over a core of %.1f um2 in %s, fill and decap left out; %s" \
      $share $cells $taps $core $final \
      [expr {$share <= 70.0 ? "information only, at most 70%" : "over 70%, a placement density risk"}]]
}

finish
