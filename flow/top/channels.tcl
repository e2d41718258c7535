# CHANNEL ROUTING
# A chain or ring wire crosses the channel between two tiles straight, on its pin's
# track: M1 and M3 are closed there, and M5 but for the clock's entry. The obstructions
# come after the grid, which would otherwise leave its straps out of them. The channels
# between the tile rows and the band stay open: closed to M2 and M4 over the bank pairs,
# or to every horizontal layer, they left global routing with overflow after 19 extra
# iterations (run 018).
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_keep_out 2000

foreach channel [$block getBlockages] {
  set box [$channel getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0} {
    continue
  }
  foreach layer {M1 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  set clock_x [$clock_box xMin]
  if {$clock_x > $x0 && $clock_x < $x1 && $y0 < [$core yMin] + 1000} {
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 [expr {$clock_x - $clock_keep_out}] $y1
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {$clock_x + $clock_keep_out}] $y0 $x1 $y1
  } else {
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 $y0 $x1 $y1
  }
}
