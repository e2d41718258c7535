source flow/check/target_layout.tcl

# SLVT SHARE BY LEVEL
# The specification's 25% counts the standard cells of the level itself, without taps,
# fill and decap, whose flavour the flow sets rather than timing. Tiles and SRAMs are
# macros and not counted at the top. The share with taps and fill is shown too.
set levels [list mtr_tile build/mtr_tile/6_final.odb mtr_top build/mtr_top/6_final.odb]
if {[info exists ::env(CHECK_TILE_DB)]} {
  lset levels 1 $::env(CHECK_TILE_DB)
}
if {[info exists ::env(CHECK_TOP_DB)]} {
  lset levels 3 $::env(CHECK_TOP_DB)
}

foreach {level database} $levels {
  set block [open_block "slvt $level" $database]
  if {$block eq "NULL"} {
    continue
  }
  set counts [dict create cells 0 SL 0 physical 0 physical_SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    set kind [expr {[is_tap $master] || [is_fill $master] ? "physical" : "cells"}]
    dict incr counts $kind
    if {$flavour eq "SL"} {
      dict incr counts [expr {$kind eq "cells" ? "SL" : "physical_SL"}]
    }
  }
  set cells [dict get $counts cells]
  set all [expr {$cells + [dict get $counts physical]}]
  if {!$cells || [llength $unknown]} {
    result "slvt $level" 0 "$cells standard cells in $database[expr {[llength $unknown] ? ", [llength $unknown] of no known flavour: [lrange [lsort -unique $unknown] 0 2]" : ""}]"
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set share_all [expr {100.0 * ([dict get $counts SL] + [dict get $counts physical_SL]) / $all}]
  result "slvt $level" [expr {$share <= 25.0}] \
    [format "%.2f%% of %d standard cells, taps, fill and decap left out (at most 25%%); %.2f%% of %d with them; %s" \
      $share $cells $share_all $all $database]
}

finish
