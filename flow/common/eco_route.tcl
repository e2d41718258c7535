source flow/common/load.tcl
source flow/common/wires.tcl
source flow/common/clock_nets.tcl
set input $::env(MTR_ECO_INPUT)
load_stage $input
if {![grt::have_routes]} {
  error "no global route guides in $input"
}

# PINS WITHOUT ACCESS
# A net left alone by the repairs can still have a pin that the router finds without an
# access point (DRT-1231 on a scan enable pin of an unchanged flop, run 021's tile). The
# routing recipe lists each such pin from the router's log, and its net is routed again.
set dropped {}
if {[info exists ::env(MTR_ECO_PINS)] && [file exists $::env(MTR_ECO_PINS)]} {
  set source [open $::env(MTR_ECO_PINS)]
  foreach pin [split [string trim [read $source]] "\n"] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend dropped [$net getName]
  }
  close $source
}
puts "eco: [llength $dropped] nets left alone are routed again for a pin without access: $dropped"

# LARGE NETS AT THE TOP
# On run 037's top, after 1,970 hold and slew cells, the ECO route stopped on DRT-1231 at
# the scan enable pins of two flops that the repairs left alone and that have no new cell
# within 2 um: both pins lie on scan enable nets of 66 and 69 pins, which run through the
# regions where the router rips wires up around the new cells. Each such stop cost a try
# of 30 to 60 minutes. At the top, every net that the repairs left alone and that reaches
# a scan enable pin or has 20 pins or more is therefore routed again from its guides, so
# that the router takes all its pins afresh; clock nets keep their wires.
if {$level eq "top"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clock_nets [clock_net_pins $clock_ports]
  set large {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set iterms [$net getITerms]
    set take [expr {[llength $iterms] >= 20}]
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        set take 1
      }
    }
    if {$take} {
      odb::dbWire_destroy [$net getWire]
      lappend large [$net getName]
    }
  }
  puts "eco: [llength $large] large nets left alone are routed again from their guides"
}

# TILE EDGES
# The tile's abstract obstructs M2, M3 and M4 up to its outline, and the top's channel
# blockages obstruct M2 and M4 beyond its south and north ends on the same x. A via from M3
# to M2 or to M4 on an M3 track nearer to a tile's west or east edge than the via's pad
# half-width plus the pad layer's minimum spacing puts that pad too near the obstruction.
# Where a crowded corner leaves a net no other way within its guides, the router takes such a
# via, and its later iterations keep the marker, which the route stage then lists. For the
# ECO route, an M3 obstruction covers those tracks along each tile's west and east edges, from
# 1.5 um below the tile to 1.5 um above it: it overlaps each such track's wire and keeps the
# M3 minimum spacing to the wire of the nearest track that may hold the vias. Each net with an
# M3 wire or via on it is routed again, and the obstructions are taken away before the
# database is written.
set edge_strips {}
set edge_nets {}
if {$level eq "top"} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set m3 [$tech findLayer M3]
  set reach 0
  foreach {via_name pad_layer} {VIA23 M2 VIA34 M4} {
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} {
      error "tile edges: no via $via_name in the technology"
    }
    set pads {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $pad_layer} {
        lappend pads [$box getDX]
      }
    }
    if {[llength $pads] != 1} {
      error "tile edges: via $via_name has [llength $pads] pads on $pad_layer"
    }
    set reach [expr {max($reach, [lindex $pads 0] / 2 + [[$tech findLayer $pad_layer] getSpacing])}]
  }
  set clearance [expr {[$m3 getWidth] / 2 + [$m3 getSpacing]}]
  set tracks [lsort -integer [[$block findTrackGrid $m3] getGridX]]
  set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtr_tile"} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    # West: the last track that may hold the vias lies at least reach before the edge.
    set west [$box xMin]
    set free [lindex [lmap x $tracks {expr {$x <= $west - $reach ? $x : [continue]}}] end]
    if {$free + $clearance < $west} {
      lappend boxes [list [expr {$free + $clearance}] $y0 $west $y1]
    }
    set east [$box xMax]
    set free [lindex [lmap x $tracks {expr {$x >= $east + $reach ? $x : [continue]}}] 0]
    if {$free - $clearance > $east} {
      lappend boxes [list $east $y0 [expr {$free - $clearance}] $y1]
    }
  }
  set path_iterator [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $path_iterator begin [$net getWire]
    while {!$hit && [$path_iterator getNextPath $wire_path]} {
      while {!$hit && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set on_m3 [expr {[[$shape getTechVia] getName] in {VIA23 VIA34}}]
        } else {
          set on_m3 [expr {[$shape getTechLayer] eq $m3}]
        }
        if {!$on_m3} {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      lappend edge_nets [$net getName]
    }
  }
  foreach box $boxes {
    lappend edge_strips [odb::dbObstruction_create $block $m3 {*}$box]
  }
  puts "tile edges: [llength $boxes] M3 obstructions of [lsort -unique [lmap box $boxes {expr {[lindex $box 2] - [lindex $box 0]}}]]\
    database units beside the tiles' west and east edges; [llength $edge_nets] nets with an M3 wire or via there\
    are routed again: $edge_nets"
}

# WIRES TO KEEP
# A signature of every wire that the repairs left alone. In run 015 the router took up
# ring_clk's and no longer reached its port.
set kept {}
if {$input eq "5_3_eco_repair.odb"} {
  set kept [keep_wires {}]
}

# CLOCK LEAF SPACING AT THE TOP
# At the top every hand-built clock net carries the clock trunk's double spacing
# (flow/top/cts.tcl), the leaf nets that end at register clock pins too. The ECO route
# reads those leaf wires against that rule at the pins: on run 023's repair database,
# 3,424 of the 3,668 M1 and M2 markers left after its first two iterations were clock
# nets at standard-cell pins, and the rip-ups that followed reached unchanged nets whose
# pins then had no access point (DRT-1231, one new pin in each try of about 45 min).
# Before the ECO route, the rule is taken off every clock net of the top that drives a
# standard cell other than a buffer or inverter; the trunk to the tiles, banks and
# buffers keeps it. The tile's flow keeps the rule only on its clk tree (tile cts.tcl),
# whose ECO route has not met this, and is left as it is.
if {$level eq "top"} {
  set leaf_nets 0
  set trunk_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master getType] eq "CORE"
          && ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      $net setNonDefaultRule NULL
      incr leaf_nets
    } else {
      incr trunk_nets
    }
  }
  puts "eco: double spacing taken off $leaf_nets clock leaf nets, kept on $trunk_nets trunk nets"
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
puts "eco: [drt::detailed_route_num_drvs] routing markers"
foreach obstruction $edge_strips {
  odb::dbObstruction_destroy $obstruction
}

# WIRES LEFT ALONE
# The router may move a wire of a net that the repairs left alone to clear a marker with a
# new wire, and that wire then stands: on run 021's tile, 9 such wires put back from their
# copies shorted 5 times with the new wires. Every net left alone must still have a wire.
if {[dict size $kept]} {
  set moved [check_kept_wires $kept]
  puts "wires: [expr {[dict size $kept] - [llength $moved]}] nets left alone keep their wires as\
    routed, and the router moved [llength $moved]: [lrange $moved 0 19]"
} else {
  puts "wires: every signal net was routed again, so none kept its wire to check"
}
write_db $build/5_3_eco.odb

# REPORTS
estimate_parasitics -placement
report_stage 5_3_eco
