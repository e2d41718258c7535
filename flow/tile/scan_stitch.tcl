set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

# SCAN FLOPS
# One clock domain: every flop's clock is clk, directly or through a clock gate on clk.
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne $clock_net} {
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
      error "scan_stitch: [$inst getName] is not clocked by clk"
    }
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Flops are split by x into four strips of equal count, chain 0 in the west. Each
# chain runs north through the west half of its strip and back south through the
# east half, row band by row band, so it starts and ends near the south edge where
# its scan ports are.
set band [expr {5 * [[core_site] getHeight]}]
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {$side eq "east"} {
        set row [expr {-$row}]
      }
      set sweep [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $sweep $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # Flops that share a gated clock stay together, in the order above, and the groups
  # follow each other by their mean position on the path. A link between two clock
  # gates' trees meets their skew and takes hold buffers; the first tree of the tile
  # stitched by location alone needed about 1,100 of them at FF on scan links only.
  set groups [dict create]
  set position 0
  foreach inst $order {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # A chain must not end on a synchronizer's first stage.
  if {[string match *sync_meta* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend orders $order
}

# STITCH
# SDFH has QN only, so each link inverts, and flop k of a chain holds scan_in
# inverted k times. An inverter at the end of an odd chain and a buffer at the end
# of an even one make scan_out a plain delay of scan_in. Each scan port gets its
# own buffer beside the flop at its end of the chain.
set inverter [$db findMaster INVx2_ASAP7_75t_$primary_vt]
set buffer [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
set record [open $build/scan_chains.txt w]
puts $record "# chain position inverted flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }

  # port buffer beside the first flop
  set first [lindex $order 0]
  set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$input_buffer findITerm Y] connect $net
  $input_buffer setLocation {*}[$first getLocation]
  $input_buffer setPlacementStatus PLACED

  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_link"]
      $output connect $net
    }
    puts $record "$chain $position [expr {$position % 2}] [$inst getName]"
    incr position
  }

  # end of chain
  set last [lindex $order end]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set master [expr {[llength $order] % 2 ? $inverter : $buffer}]
  set driver [odb::dbInst_create $block $master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$driver findITerm Y] connect $port_net
  $scan_out connect $port_net
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops, end [$master getName]"
}
close $record
