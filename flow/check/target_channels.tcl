source flow/check/target_layout.tcl

set database build/mtr_top/6_final.odb
if {[info exists ::env(CHECK_TOP_DB)]} {
  set database $::env(CHECK_TOP_DB)
}
set block [open_block "top database" $database]
if {$block eq "NULL"} {
  finish
}

set problem [find_channels $block]
if {$problem ne ""} {
  result channels 0 $problem
  finish
}

# STANDARD CELLS
# Every placed instance but the tiles and macros: logic, buffers, tie cells, taps
# and fill.
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [plain [$inst getName]]
    continue
  }
  lappend cells $inst
}
result "standard cells" [expr {[llength $cells] && ![llength $unplaced]}] \
  "[llength $cells] placed, taps and fill included[expr {[llength $unplaced] ? ", [llength $unplaced] unplaced: [lrange $unplaced 0 2]" : ""}]"

# CHANNELS
# The specification's limit is 10 um across each channel, with no cell in it.
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1 axis
  set width [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
  set along [expr {$axis eq "x" ? $y1 - $y0 : $x1 - $x0}]
  set inside {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend inside "[plain [$inst getName]] ([[$inst getMaster] getName])"
    }
  }
  set faults {}
  if {$width <= 0 || $along <= 0} {
    lappend faults "no gap, the tiles or the band overlap"
  } elseif {$width > 10000} {
    lappend faults "over 10 um"
  }
  if {[llength $inside]} {
    lappend faults "cells in it: [llength $inside], [join [lrange $inside 0 2] {, }]"
  }
  result "channel $name" [expr {![llength $faults]}] \
    "[um $width] um wide, [um $along] um long[expr {[llength $faults] ? ", [join $faults {; }]" : ", no cell"}]"
}

finish
