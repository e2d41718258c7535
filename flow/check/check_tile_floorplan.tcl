set database build/mtr_tile/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {item ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 2.0) < 0.002}] \
  "die [um [$die dx]] x [um [$die dy]] um, width over height [format %.4f $aspect]"

# UTILIZATION
# Target: cells of the scan netlist plus taps over the core, at the floorplan, as the
# floorplan stage recorded it. The placed figure adds repair buffers and is shown too.
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  verdict utilization 0 "no floorplan utilization recorded"
} else {
  set planned [$property getValue]
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set placed [expr {$placed + double([$master getWidth]) * [$master getHeight]}]
  }
  set placed [expr {$placed / ([$core dx] * double([$core dy]))}]
  verdict utilization [expr {abs($planned - 0.58) <= 0.005}] \
    [format "%.2f%% at floorplan (target 58%%), %.2f%% placed with repair cells and taps" \
      [expr {100 * $planned}] [expr {100 * $placed}]]
}

# PINS
proc pin_shape {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]]
}

set sides {west {} east {} south {}}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_shape $bterm]
  if {![llength $shape]} {
    lappend misplaced "$name (no single pin shape)"
    continue
  }
  lassign $shape layer x y x0 y0 x1 y1
  if {[regexp {^(chain|ring)_in_} $name]} {
    set side west
    set ok [expr {$layer eq "M4" && $x0 == [$die xMin]}]
  } elseif {[regexp {^(chain|ring)_out_} $name]} {
    set side east
    set ok [expr {$layer eq "M4" && $x1 == [$die xMax]}]
  } else {
    set side south
    set ok [expr {$layer eq "M5" && $y0 == [$die yMin]}]
  }
  if {!$ok} {
    lappend misplaced "$name ($layer at [um $x], [um $y])"
  }
  dict lappend sides $side [list $name $x $y]
}
verdict pin_edges [expr {![llength $misplaced]}] \
  "[llength [dict get $sides west]] west and [llength [dict get $sides east]] east on M4, [llength [dict get $sides south]] south on M5[expr {[llength $misplaced] ? "; wrong: [lrange $misplaced 0 4]" : ""}]"

# partners
set unmatched {}
foreach pin [dict get $sides west] {
  lassign $pin name x y
  regsub {^(chain|ring)_in_} $name {\1_out_} partner
  set other [$block findBTerm $partner]
  if {$other eq "NULL" || [lindex [pin_shape $other] 2] != $y} {
    lappend unmatched $name
  }
}
verdict partner_heights [expr {![llength $unmatched]}] \
  "[expr {[llength [dict get $sides west]] - [llength $unmatched]}] of [llength [dict get $sides west]] west pins at their east partner's height[expr {[llength $unmatched] ? "; off: [lrange $unmatched 0 4]" : ""}]"

# tracks
proc spacing_fault {pins index layer axis} {
  lassign [track_grid $layer $axis] offset pitch
  set positions [lsort -integer [lmap pin $pins {lindex $pin $index}]]
  set previous {}
  foreach position $positions {
    if {($position - $offset) % $pitch} {
      return "[um $position] is off the $layer tracks"
    }
    if {$previous ne {} && $position - $previous < 2 * $pitch} {
      return "[um $previous] and [um $position] are less than two tracks apart"
    }
    set previous $position
  }
  return {}
}
set faults {}
foreach {side index layer axis} {west 2 M4 y east 2 M4 y south 1 M5 x} {
  set fault [spacing_fault [dict get $sides $side] $index $layer $axis]
  if {$fault ne {}} {
    lappend faults "$side: $fault"
  }
}
verdict pin_tracks [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "every pin on a track, neighbours at least two tracks apart"}]

# bank groups and clock
set spans [odb::dbStringProperty_find $block bank_spans]
set faults {}
set previous_right {}
for {set bank 0} {$bank < 4} {incr bank} {
  set xs {}
  foreach pin [dict get $sides south] {
    lassign $pin name x
    if {[regexp {^bank_(r|w)(addr|data)\[(\d+)\]$} $name -> rw bus bit]} {
      set width [dict get {raddr 6 waddr 6 wdata 56 rdata 24} "$rw$bus"]
      if {$bit / $width == $bank} {
        lappend xs $x
      }
    } elseif {[regexp {^bank_(ren|wen)\[(\d+)\]$} $name -> - bit] && $bit == $bank} {
      lappend xs $x
    }
  }
  if {[llength $xs] != 94} {
    lappend faults "bank $bank has [llength $xs] of 94 pins"
    continue
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  if {$previous_right ne {} && $left <= $previous_right} {
    lappend faults "bank $bank overlaps bank [expr {$bank - 1}]"
  }
  if {$spans ne "NULL"} {
    lassign [lindex [$spans getValue] $bank] span_left span_right
    set centre [expr {($span_left + $span_right) * 500.0}]
    if {abs(($left + $right) / 2.0 - $centre) > 200} {
      lappend faults "bank $bank is not centred on its span"
    }
  }
  set previous_right $right
}
set clock_x [lindex [pin_shape [$block findBTerm clk]] 1]
lassign [track_grid M5 x] - m5_pitch
if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) > 2 * $m5_pitch} {
  lappend faults "clk at [um $clock_x], not the middle"
}
verdict bank_groups [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults "; "] : "banks 0 to 3 west to east on their spans, clk at [um $clock_x] um"}]

# KEEP-OUTS
# No macro in the tile; every cell stays inside the core, clear of the pin margins.
set outside {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict keep_outs [expr {!$macros && ![llength $outside]}] \
  "$macros macros, [llength $outside] cells outside the core[expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]"

# ROUTING LAYERS
set top_layer [[$tech findLayer M6] getRoutingLevel]
set faults {}
set setting [$block getMaxRoutingLayer]
if {$setting != $top_layer} {
  lappend faults "database routing limit is layer $setting"
}
set config [open flow/tile/config.mk]
if {![regexp -line {^export MAX_ROUTING_LAYER = M6$} [read $config]]} {
  lappend faults "config.mk does not set MAX_ROUTING_LAYER = M6"
}
close $config
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        lappend faults "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "limit M6 in the database and config.mk, no supply wire above M6"}]

# SCAN
# Follow each chain from scan_in through SI pins, buffers and inverters to scan_out.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_links {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_repeater $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          set step [string match INV* [[$inst getMaster] getName]]
          lappend queue [list $output [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set flops {}
set plain {}
set foreign_clock {}
set loose_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] {}
    if {[source_port [[$inst findITerm CLK] getNet]] ne "clk"} {
      lappend foreign_clock [$inst getName]
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      lappend loose_enable [$inst getName]
    }
  } elseif {[string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      lappend loose_enable [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}

set chains 0
set lengths {}
set faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set last {}
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend faults "chain $chain breaks after [expr {$last eq {} ? "scan_in" : $last}] ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on [$object getName]"
      }
      incr chains
      break
    }
    set name [$object getName]
    if {![dict exists $flops $name] || [dict get $flops $name] ne {}} {
      lappend faults "chain $chain meets $name twice or off the scan flops"
      break
    }
    dict set flops $name $chain
    incr length
    incr inversions
    set last $name
    set net [[$object findITerm QN] getNet]
  }
  if {$last ne {} && [string match *sync_meta* $last]} {
    lappend faults "chain $chain ends on the synchronizer stage $last"
  }
  if {$inversions % 2} {
    lappend faults "chain $chain inverts"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all -exact [dict values $flops] {}]]
verdict scan_chains [expr {$chains == 4 && ![llength $faults]}] \
  "$chains chains of [join $lengths {, }] flops, none inverting[expr {[llength $faults] ? "; [join [lrange $faults 0 3] {; }]" : ""}]"
verdict scan_flops [expr {[dict size $flops] && !$unchained && ![llength $plain]}] \
  "[dict size $flops] scan flops, $unchained off every chain, [llength $plain] without scan"
verdict scan_clock_enable [expr {![llength $foreign_clock] && ![llength $loose_enable]}] \
  "[llength $foreign_clock] flops not clocked from clk, [llength $loose_enable] flops or clock gates with SE not from scan_en"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
