set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 4
set ring_chain 4

# SCAN FLOPS BY CLOCK
# Every flop is clocked by clk or ring_clk, directly or through a clock gate.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "scan_stitch: [$inst getName] is clocked by [[$gate getMaster] getName]"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    error "scan_stitch: [$inst getName] is not clocked from a port"
  }
  return [[lindex $ports 0] getName]
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend flops [clock_port $inst] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# A chain runs east through the south half of its flops and back west through the
# north half, so it starts and ends at its west side.
proc loop_order {part} {
  set by_y [lsort -integer -index 2 $part]
  set half [expr {[llength $by_y] / 2}]
  set order {}
  foreach entry [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 0]
  }
  foreach entry [lsort -integer -decreasing -index 1 [lrange $by_y $half end]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# The core flops are dealt to the four chains in turn from west to east, so every
# chain spans the die and starts and ends at the west end, beside tile 7, whose chains
# of the same number lead into it, and beside the scan ports.
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set part {}
  for {set index $chain} {$index < [llength $core_flops]} {incr index $core_chains} {
    lappend part [lindex $core_flops $index]
  }
  lappend orders [loop_order $part]
}

# The ring chain holds the ring_clk flops. It must not end on a synchronizer's first
# stage.
set order [loop_order [dict get $flops ring_clk]]
if {[string match *sync_meta* [[lindex $order end] getName]]} {
  set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
}
lappend orders $order

# Every chain ends on a flop with a synchronous reset (Yosys names them $_SDFF*), the
# nearest one to the chain's end, so that scan_out is known after reset in functional
# mode. The four-state simulation found it unknown behind a data flop.
set ended {}
foreach order $orders {
  set index [llength $order]
  while {[incr index -1] >= 0 && ![string match {*$_SDFF*} [[lindex $order $index] getName]]} {}
  if {$index < 0} {
    error "scan_stitch: a chain has no flop with a reset"
  }
  lappend ended [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}
set orders $ended

# STITCH
# SDFH has QN only, so each link inverts. An inverter after an odd segment and a
# buffer after an even one make every segment a plain delay of its length, as in the
# tile.
set inverter [$db findMaster INVx2_ASAP7_75t_$primary_vt]
set buffer [$db findMaster BUFx2_ASAP7_75t_$primary_vt]

proc stitch {chain order net} {
  upvar record record
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link"]
      $output connect $net
    }
    puts $record "$chain $position [expr {$position % 2}] [$inst getName]"
    incr position
  }
  return $net
}

proc end_driver {chain order net load} {
  upvar inverter inverter buffer buffer
  set master [expr {[llength $order] % 2 ? $inverter : $buffer}]
  set driver [odb::dbInst_create [ord::get_db_block] $master "scan_segment_end_$chain"]
  [$driver findITerm A] connect $net
  set end_net [odb::dbNet_create [ord::get_db_block] "scan_segment_$chain"]
  [$driver findITerm Y] connect $end_net
  $load connect $end_net
  set location [[lindex $order end] getLocation]
  $driver setLocation [lindex $location 0] [lindex $location 1]
  $driver setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] top flops, end [$master getName]"
}

set record [open $build/scan_chains.txt w]

# Core chains: scan_in, the tiles from tile 0 to tile 7, then the top's segment ahead of
# scan_out. With the segment at the end, every tile's scan_in keeps the connection that
# the RTL gives it, and only the scan_out ports change.
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set order [lindex $orders $chain]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  $scan_out disconnect

  # The old port net keeps the port's name, which the written netlist would take for the
  # port itself.
  $net rename "scan_segment_${chain}_start"
  set net [stitch $chain $order $net]
  end_driver $chain $order $net $scan_out
}

# Ring chain: scan_in[4] drives nothing in the netlist and scan_out[4] is tied low.
# The chain gets its own input buffer, and its end driver takes the place of the tie.
set order [lindex $orders $ring_chain]
set scan_in [$block findBTerm "scan_in\[$ring_chain\]"]
set port_net [$scan_in getNet]
if {$port_net eq "NULL"} {
  set port_net [odb::dbNet_create $block "scan_in_$ring_chain"]
  $scan_in connect $port_net
}
set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$ring_chain"]
[$input_buffer findITerm A] connect $port_net
set net [odb::dbNet_create $block "scan_in_${ring_chain}_buffered"]
[$input_buffer findITerm Y] connect $net
set location [[lindex $order 0] getLocation]
$input_buffer setLocation [lindex $location 0] [lindex $location 1]
$input_buffer setPlacementStatus PLACED
set net [stitch $ring_chain $order $net]

set scan_out [$block findBTerm "scan_out\[$ring_chain\]"]
set tie_net [$scan_out getNet]
$scan_out disconnect
foreach iterm [$tie_net getITerms] {
  set tie [$iterm getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_stitch: scan_out\[$ring_chain\] is driven by [[$tie getMaster] getName]"
  }
  odb::dbInst_destroy $tie
}
odb::dbNet_destroy $tie_net
end_driver $ring_chain $order $net $scan_out
close $record
