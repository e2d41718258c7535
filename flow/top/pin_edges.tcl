# MACRO PIN EDGES
# The banks' and cluster buffers' signal pins are 0.024 um squares on M4 at one edge,
# on every second track. Run 023's detailed route of the top ended with 4 markers, each
# an M4 end-of-line keep-out (EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048): a readout
# net crossing a bank ran on M4 along the free track between two pins up to the edge and
# climbed to M5 there, its via's M4 end standing 0.031 to 0.054 um from the macro, inside
# both pins' keep-outs (u_readout/_1103_ at g_tile[4].g_bank[2], u_readout/_3333_ at
# g_tile[3].g_bank[2]). No via may stand in a strip 0.096 um deep (two M4 pitches) outside
# a pin edge, on V3 or V4, so that wires climb or leave further out and the free tracks
# there have nothing to reach. Sourced after the grid, as the channels are.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set edge_depth 96
set edge_margin 48
set edge_strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mtr_tile"} {
    continue
  }
  set box [$inst getBBox]
  set sides [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin_box [list [$iterm getBBox]] {
      foreach {side at} [list west [expr {[$pin_box xMin] == [$box xMin]}] \
                              east [expr {[$pin_box xMax] == [$box xMax]}]] {
        if {!$at} {
          continue
        }
        if {[dict exists $sides $side]} {
          lassign [dict get $sides $side] low high
          dict set sides $side [list [expr {min($low, [$pin_box yMin])}] [expr {max($high, [$pin_box yMax])}]]
        } else {
          dict set sides $side [list [$pin_box yMin] [$pin_box yMax]]
        }
      }
    }
  }
  dict for {side span} $sides {
    lassign $span low high
    set y0 [expr {$low - $edge_margin}]
    set y1 [expr {$high + $edge_margin}]
    if {$side eq "west"} {
      set x0 [expr {[$box xMin] - $edge_depth}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $edge_depth}]
    }
    foreach layer {V3 V4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    incr edge_strips
  }
}

# MACRO SOUTH AND NORTH EDGES
# Runs 024 and 025 ended their top's detailed route, and run 025 its ECO route too, with one
# marker: M3 spacing of u_readout/_3195_ to bank g_tile[3].g_bank[3] at its south edge
# (y = 88.320 um). The net ran on the M2 track at y = 88.290 um, the last one under the bank,
# and its V2 via's M3 end reached 88.304 um, 0.016 um from the bank's M3 obstruction; the
# router kept it through 17 iterations. No V2 or V3 via may stand in a strip 0.048 um deep
# (one and a third M2 pitches) outside each bank's and cluster buffer's south and north
# edges, so that wires change layer one track further out. The strips lie in the halo, where
# no cell stands.
set side_depth 48
set side_strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mtr_tile"} {
    continue
  }
  set box [$inst getBBox]
  foreach {y0 y1} [list [expr {[$box yMin] - $side_depth}] [$box yMin] [$box yMax] [expr {[$box yMax] + $side_depth}]] {
    foreach layer {V2 V3} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    }
    incr side_strips
  }
}
puts "macro edges: $side_strips south and north macro edges kept free of V2 and V3"

# A strip must not take in a via of the grid on its layer.
set strips {}
foreach obstruction [$block getObstructions] {
  set ob [$obstruction getBBox]
  set layer [[$ob getTechLayer] getName]
  if {$layer in {V2 V3 V4}} {
    lappend strips [list $layer [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax]]
  }
}
set grid_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set cut "V[string range [[$via getBottomLayer] getName] 1 end]"
      foreach strip $strips {
        lassign $strip layer x0 y0 x1 y1
        if {$layer eq $cut && [$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          incr grid_vias
        }
      }
    }
  }
}
puts "pin edges: $edge_strips macro pin edges kept free of V3 and V4, $grid_vias grid vias inside a strip"
if {$grid_vias} {
  error "pin edges: $grid_vias vias of the grid stand in a strip on their cut layer"
}
