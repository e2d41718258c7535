set build $::env(MTR_BUILD)
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $build/3_place.odb
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set track [[$tech findLayer M4] getPitchY]
set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# TILE ROWS
# North row: tiles 0 to 3 west to east at R0. South row: tiles 7 to 4 west to east at
# R180, tile 7 - c under tile c.
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile(\d)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set problems {}
if {[dict size $tiles] != 8} {
  lappend problems "[dict size $tiles] tiles"
} else {
  set north_y [[[dict get $tiles 0] getBBox] yMin]
  set south_y [[[dict get $tiles 7] getBBox] yMin]
  for {set column 0} {$column < 4} {incr column} {
    set north [dict get $tiles $column]
    set south [dict get $tiles [expr {7 - $column}]]
    if {[$north getOrient] ne "R0" || [$south getOrient] ne "R180"} {
      lappend problems "column $column: [$north getOrient] over [$south getOrient]"
    }
    if {[[$north getBBox] yMin] != $north_y || [[$south getBBox] yMin] != $south_y} {
      lappend problems "column $column: a tile off its row's height"
    }
    if {[[$north getBBox] xMin] != [[$south getBBox] xMin]} {
      lappend problems "column $column: tiles [$north getName] and [$south getName] not stacked"
    }
    if {$column > 0 && [[$north getBBox] xMin] <= [[[dict get $tiles [expr {$column - 1}]] getBBox] xMin]} {
      lappend problems "column $column: not east of column [expr {$column - 1}]"
    }
  }
  if {$north_y <= $south_y} {
    lappend problems "north row at or below the south row"
  }
}
result "tile rows" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "tiles 0-3 R0 north, 7-4 R180 south, stacked by column"}]

# MACRO ORIENTATIONS
# FinFET macros keep their gate direction: no rotation by 90 degrees.
set problems {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mtr_tile"} {
    continue
  }
  incr macros
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "[plain [$inst getName]] at [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "[plain [$inst getName]] not fixed"
  }
}
result "macro orientations" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$macros SRAMs at R0, R180, MX or MY, fixed"}]

# CHANNELS
# Between facing tiles of a row, and between each tile row and the band. The band's
# edges are those of the rows and banks between the tile rows.
set channels {}
if {[dict size $tiles] == 8} {
  foreach {row first} {north 0 south 4} {
    for {set index $first} {$index < $first + 3} {incr index} {
      if {$row eq "north"} {
        set west [[dict get $tiles $index] getBBox]
        set east [[dict get $tiles [expr {$index + 1}]] getBBox]
      } else {
        set west [[dict get $tiles [expr {$index + 1}]] getBBox]
        set east [[dict get $tiles $index] getBBox]
      }
      lappend channels [list "$row row, [um [$west xMax]]" \
        [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
  }
  set band_left [[[dict get $tiles 0] getBBox] xMin]
  set band_right [[[dict get $tiles 3] getBBox] xMax]
  set south_top [[[dict get $tiles 7] getBBox] yMax]
  set north_bottom [[[dict get $tiles 0] getBBox] yMin]
  set band_bottom $north_bottom
  set band_top $south_top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $band_left && [$box xMin] < $band_right
        && [$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
      set band_bottom [expr {min($band_bottom, [$box yMin])}]
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set band_bottom [expr {min($band_bottom, [$box yMin])}]
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
  lappend channels [list "south row to band" $band_left $south_top $band_right $band_bottom]
  lappend channels [list "band to north row" $band_left $band_top $band_right $north_bottom]
}

set problems {}
set widths {}
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1
  set width [expr {$name in {"south row to band" "band to north row"} ? $y1 - $y0 : $x1 - $x0}]
  lappend widths [um $width]
  if {$width > 10000 || $width <= 0} {
    lappend problems "$name: [um $width] um"
  }
}
result "channel widths" [expr {[llength $channels] && ![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $channels] channels, [join [lsort -unique $widths] {, }] um"}]

set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[plain [$inst getName]] in $name"
    }
  }
}
result "empty channels" [expr {[llength $channels] && ![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] cells, [join [lrange $problems 0 2] {; }]" : "no cell in any channel"}]

# PINS ON THEIR EDGES
# Cluster stream, ring, ring_clk, resets, unit number and scan on the west edge, the
# visibility stream on the east edge, clk on the south edge.
set die [$block getDieArea]
set problems {}
set counts {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [expr {[string match vis_* $name] ? "east" : $name eq "clk" ? "south" : "west"}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name unplaced"
    continue
  }
  foreach bpin $pins {
    set box [$bpin getBBox]
    set on_edge [dict get [dict create west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] south [expr {[$box yMin] == [$die yMin]}]] $edge]
    if {!$on_edge} {
      lappend problems "$name off the $edge edge"
    }
  }
  dict incr counts $edge
}
result "pin edges" [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south"}]

# ROUTING LAYERS
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "routing layers" [expr {$top_layer eq "M7"}] "signals up to $top_layer"

# PARTNER PINS ACROSS CHANNELS
# Each chain or ring output of a tile meets its neighbour's input at the same height,
# within one M4 track.
proc pin_centre {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set problems {}
set pairs 0
set worst 0
if {[dict size $tiles] == 8} {
  foreach {from to} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set source [dict get $tiles $from]
    set sink [dict get $tiles $to]
    foreach mterm [[$source getMaster] getMTerms] {
      set name [$mterm getName]
      if {![regsub {^(chain|ring)_out_} $name {\1_in_} partner]} {
        continue
      }
      lassign [pin_centre $source $name] x0 y0
      lassign [pin_centre $sink $partner] x1 y1
      if {$y1 eq ""} {
        lappend problems "u_tile$to has no $partner"
        continue
      }
      incr pairs
      set worst [expr {max($worst, abs($y1 - $y0))}]
      if {abs($y1 - $y0) > $track} {
        lappend problems "u_tile$from/$name [um $y0] against u_tile$to/$partner [um $y1]"
      }
    }
  }
}
result "partner pins" [expr {$pairs && ![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] pairs off, [join [lrange $problems 0 2] {; }]" : "$pairs pairs, worst offset [um $worst] um"}]

# BANK PORTS OVER THEIR PAIRS
# Bank b of tile t is u_bank_band/g_tile[t].g_bank[b]; its pair partner is the next
# bank on its pin side. Every bank port of the tile must stand within the pair's span.
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {g_tile\[(\d)\]\.g_bank\[(\d)\]} [plain [$inst getName]] -> tile bank]
      && [[$inst getMaster] isBlock]} {
    dict set banks $tile,$bank $inst
  }
}
set problems {}
set ports 0
dict for {key bank} $banks {
  lassign [split $key ,] tile index
  set box [$bank getBBox]
  set pins_east [expr {[$bank getOrient] in {MY R180}}]
  set left [$box xMin]
  set right [$box xMax]
  set nearest {}
  dict for {other_key other} $banks {
    set other_box [$other getBBox]
    if {$other eq $bank || [$other_box yMin] != [$box yMin]} {
      continue
    }
    set gap [expr {$pins_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
      set nearest [list $gap [$other_box xMin] [$other_box xMax]]
    }
  }
  if {$nearest eq ""} {
    lappend problems "bank $key has no partner"
    continue
  }
  set left [expr {min($left, [lindex $nearest 1])}]
  set right [expr {max($right, [lindex $nearest 2])}]
  set inst [dict get $tiles $tile]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^bank_(raddr|waddr|ren|wen|wdata|rdata)(?:\[(\d+)\])?$} $name -> bus bit]} {
      continue
    }
    set width [dict get {raddr 6 waddr 6 ren 1 wen 1 wdata 56 rdata 24} $bus]
    if {$bit eq ""} {
      set bit 0
    }
    if {$bit / $width != $index} {
      continue
    }
    incr ports
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] < $left || [$pin_box xMax] > $right} {
      lappend problems "u_tile$tile/$name at [um [$pin_box xMin]] outside [um $left]..[um $right]"
    }
  }
}
result "bank ports over pairs" [expr {$ports && ![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] ports off, [join [lrange $problems 0 2] {; }]" : "$ports ports over [dict size $banks] banks"}]

if {$failures} {
  puts "FAIL  $failures items"
  exit 1
}
puts "PASS  all items"
