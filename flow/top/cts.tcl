source flow/common/load.tcl
source flow/common/clock.tcl
read_db $build/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/mtr_top.sdc
top_parasitics
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK PLAN
# The tiles' flops are clocked through their own trees, 181 to 245 ps at SS behind the
# tile's clk pin, so the top builds two hand placed trees from the clk port. One
# reaches the eight tile pins and, through delay cells, the banks. The other reaches
# six taps along the band, under which the tree builder builds the top's own trees.
# Left to the tree builder, the tiles and memories share a macro tree, which put the
# top's flops between 467 and 1,108 ps.
set clock_port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$master eq "mtr_tile" && $pin eq "clk"} {
      lappend tile_pins $iterm
      $iterm disconnect
    } elseif {$master in {fakeram_256x128 fakeregfile_64x64} && $pin in {clk rclk wclk}} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock pins off the tree: [llength $tile_pins] tiles, [llength $memory_pins] memories"

# TILE TREE
# The eight tile pins face the band, a column's two pins one above the other. A hand
# placed tree reaches them with equal wire: a root in the band over the clk pin, which
# stands in the channel between columns 1 and 2, one buffer for each half, and one for
# each column that drives both of its pins.
set columns {}
foreach iterm $tile_pins {
  regexp {u_tile(\d)} [[$iterm getInst] getName] -> index
  set column [expr {$index < 4 ? $index : 7 - $index}]
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $column [list $x $y $iterm]
}
set column_x {}
foreach column {0 1 2 3} {
  set pins [dict get $columns $column]
  lappend column_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set band_bottom [expr {min([lindex $pins 0 1], [lindex $pins 1 1])}]
  set band_y [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
}

# Verilator refuses a net that has the name of an instance, so each output net adds "_net".
# Global routing gives the clock layers only to clock nets with a non-default rule: without
# one, tile_clock_half_1_net ran 99 um on M4 and 48 um on M3 (run 014), and the two
# halves of the tile tree drifted 45 ps apart. Every net here gets double spacing.
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
proc clock_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $net setNonDefaultRule $::trunk_rule
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The top's own sinks, the cluster SRAMs among them, leave the port's net for a tap
# at the nearest column, or at the west or east end beyond the tile rows.
set tile_west 1e12
set tile_east 0
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  set tile_west [expr {min($tile_west, [$box xMin])}]
  set tile_east [expr {max($tile_east, [$box xMax])}]
}
set anchors [list west $tile_west 0 [lindex $column_x 0] 1 [lindex $column_x 1] 2 [lindex $column_x 2] \
  3 [lindex $column_x 3] east $tile_east]
set sram_pins {}
foreach iterm $memory_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
    lappend sram_pins $iterm
  }
}
set core_sinks {}
set sram_taps {}
set gate_pins {}
foreach iterm [concat [$clock_port_net getITerms] $sram_pins] {
  lassign [$iterm getAvgXY] found x y
  set distance 1e12
  dict for {tap anchor_x} $anchors {
    set d [expr {abs($anchor_x - $x)}]
    if {$d < $distance} {
      set distance $d
      set nearest $tap
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } elseif {$iterm in $sram_pins} {
    dict lappend sram_taps $nearest $iterm
  } else {
    dict lappend core_sinks $nearest $iterm
  }
  $iterm disconnect
}

# roots
# Both roots stand at the band's lower edge, right above the channel that brings the
# port's wire, and BUFx24 drives the long M5 runs along the band. The top's own root
# is kept off the tile tree, whose pins arrived 30 ps later with the taps on it.
set root_buffer [$db findMaster BUFx12_ASAP7_75t_$primary_vt]
set trunk_buffer [$db findMaster BUFx24_ASAP7_75t_$primary_vt]
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set root_y [expr {$band_bottom + 2700}]
set root_net [clock_buffer tile_clock_root $trunk_buffer $root_x $root_y $clock_port_net]
set core_root_net [clock_buffer core_clock_root $trunk_buffer $root_x $root_y $clock_port_net]

# halves, columns, tile pins and taps
# Each tile pin has a buffer of its own inside the band, so that no tile pin needs a repair
# after the balance. Driven from the column net with the bank branch, the pins read 56 to
# 65 ps of slew at TT on global routes, and the ECO's buffers then made seven of them 25 ps
# later than the banks' aims assumed (run 030). With the pin buffers the column net
# carries three buffer inputs, at which BUFx12f is 7 ps faster than BUFx12.
set column_buffer [$db findMaster BUFx12f_ASAP7_75t_$primary_vt]
set pin_buffers {}
set pin_inset 2000
set column_nets {}
set core_half_nets {}
set tap_nets {}
foreach half {0 1} {
  set left [lindex $column_x [expr {2 * $half}]]
  set right [lindex $column_x [expr {2 * $half + 1}]]
  set half_x [expr {($left + $right) / 2}]
  set half_net [clock_buffer tile_clock_half_$half $trunk_buffer $half_x $band_y $root_net]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set column_net [clock_buffer tile_clock_column_$column $column_buffer [lindex $column_x $column] $band_y \
      $half_net]
    dict set column_nets $column $column_net
    foreach pin [dict get $columns $column] {
      lassign $pin x y iterm
      set tile [[$iterm getInst] getName]
      set buffer_y [expr {$y > $band_y ? $y - $pin_inset : $y + $pin_inset}]
      $iterm connect [clock_buffer ${tile}_clock $column_buffer $x $buffer_y $column_net]
      dict set pin_buffers ${tile}_clock $tile
    }
  }
  set core_half_net [clock_buffer core_clock_half_$half $trunk_buffer $half_x [expr {$band_y + 2700}] \
    $core_root_net]
  foreach tap [lindex {{west 0 1} {2 3 east}} $half] {
    if {![dict exists $core_sinks $tap]} {
      continue
    }
    set tap_net [clock_buffer core_clock_tap_$tap $root_buffer [dict get $anchors $tap] [expr {$band_y + 2700}] \
      $core_half_net]
    foreach iterm [dict get $core_sinks $tap] {
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    dict set tap_net_of $tap $tap_net
  }
  dict set core_half_nets $half $core_half_net
}

# CLOCK GATES
# Clock gates within 40 um of each other share a buffer beside them, straight off
# their half. With one buffer for each tap the readout strip's gates hung 130 um
# away and their clock pins saw 170 ps of slew.
set gate_buffer [$db findMaster BUFx12_ASAP7_75t_$primary_vt]
set gate_groups {}
foreach iterm $gate_pins {
  lassign [$iterm getAvgXY] found x y
  lappend gate_groups [list $x $y $iterm]
}
set gate_groups [lsort -integer -index 0 $gate_groups]
set groups {}
set group {}
foreach gate $gate_groups {
  if {[llength $group] && [lindex $gate 0] - [lindex $group 0 0] > 40000} {
    lappend groups $group
    set group {}
  }
  lappend group $gate
}
lappend groups $group
set index 0
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach gate $group {
    incr sum_x [lindex $gate 0]
    incr sum_y [lindex $gate 1]
  }
  set x [expr {$sum_x / [llength $group]}]
  set half [expr {$x < $root_x ? 0 : 1}]
  set gate_net [clock_buffer core_clock_gates_$index $gate_buffer $x [expr {$sum_y / [llength $group]}] \
    [dict get $core_half_nets $half]]
  foreach gate $group {
    [lindex $gate 2] connect $gate_net
  }
  incr index
}

# REGISTER TREES
# Each tap's net, each clock gate's output and the ring clock get a tree from the
# tree builder, which is called once: it stopped with CTS-0065 when called a second
# time in one session. It balances none of them against another, and its own long
# wire repair buffered the hand placed trunk again, so it is left out.
# The list is read by a whitespace split, so names keep the database's escapes.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets ring_clk
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$primary_vt
}
repair_clock_inverters
clock_tree_synthesis -root_buf [$root_buffer getName] -buf_list $clock_buffers -sink_clustering_enable \
  -clk_nets [join $clock_nets]

# BANK BRANCHES
# Each column's eight banks hang on a branch of their own off the column's tile net:
# delay cells, a driver, and one buffer per bank, whose two clock pins load 50 fF.
# On the tile nets themselves the banks came 240 ps ahead of the tile flops.
set bank_chains {}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  if {[[$memory getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set distance 1e12
  foreach column {0 1 2 3} {
    set d [expr {abs([lindex $column_x $column] - $x)}]
    if {$d < $distance} {
      set distance $d
      set nearest $column
    }
  }
  dict set bank_column $memory $nearest
  if {![dict exists $bank_chains $nearest]} {
    set driver_net [clock_buffer bank_clock_column_$nearest $root_buffer [lindex $column_x $nearest] $band_y \
      [dict get $column_nets $nearest]]
    dict set bank_chains $nearest [list [[$block findInst bank_clock_column_$nearest] findITerm A] $driver_net]
  }
  set net [$block findNet [$memory getName]_clock_net]
  if {$net eq "NULL"} {
    set net [clock_buffer [$memory getName]_clock $root_buffer $x $y [lindex [dict get $bank_chains $nearest] 1]]
  }
  $iterm connect $net
}

# CLUSTER BUFFER SRAMS
# Each SRAM takes a buffer beside its clock pin, off its tap and outside the built tree,
# and the balance below pads it like any leaf. On the built tree one buffer 65 um away
# drove two SRAMs: the estimate put their pins 100 ps after it and at the registers' aim,
# and sign-off found them 120 ps before the registers (run 013).
dict for {tap iterms} $sram_taps {
  if {![dict exists $tap_net_of $tap]} {
    error "cluster buffer SRAMs at tap $tap, which has no registers"
  }
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [clock_buffer [[$iterm getInst] getName]_clock $root_buffer $x $y \
      [dict get $tap_net_of $tap]]
  }
}

set ::clock_tree_built 1
read_sdc constraints/mtr_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# TILE PIN BUFFERS
# Each pin buffer takes the master that gives its tile pin the earliest clock with a slew
# under 30 ps at SS on placement estimates, 10 ps inside the 40 ps held on global routes.
set pin_choice {}
foreach drive {12f 16f 24} {
  set master [$db findMaster BUFx${drive}_ASAP7_75t_$primary_vt]
  dict for {name tile} $pin_buffers {
    [$block findInst $name] swapMaster $master
  }
  estimate_parasitics -placement
  dict for {name tile} $pin_buffers {
    set pin [get_pins $tile/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [pin_slew $pin]
    if {$slew < 30 && (![dict exists $pin_choice $name] || $arrival < [lindex [dict get $pin_choice $name] 1])} {
      dict set pin_choice $name [list $master $arrival $slew]
    }
  }
}
dict for {name tile} $pin_buffers {
  if {![dict exists $pin_choice $name]} {
    error "no pin buffer keeps the slew at $tile/clk under 30 ps"
  }
  lassign [dict get $pin_choice $name] master arrival slew
  [$block findInst $name] swapMaster $master
  puts [format "tile pin buffer: %s %s, %.1f ps, slew %.1f ps" $name [$master getName] $arrival $slew]
}
estimate_parasitics -placement

# CLOCK PIN SLEW
# The ECO repairs no clock net, so every register and SRAM clock pin is aimed here, ahead
# of the balance, under 50 ps at TT on global routes. Global routing gives the clock layers
# only to the trunk: a leaf net is routed like a signal, mostly on M2 and M3 and round
# congestion, where placement estimates take M5 and no detour. On run 035's placement,
# g_column[1].data[219] of the readout read 18.8 ps on estimates and 89.1 ps at TT on its
# global route. So the tree is routed globally here, and a pin over 50 ps at SS, where a
# leaf's wire slews about 10% more than at TT, takes a buffer with the slow pins of its leaf
# within 25 um of it, at their centre. The buffer hangs beside the leaf's buffer on that
# buffer's input, which keeps their arrival near the leaf's, or on the leaf net itself where
# a clock gate drives it. The balance below pads them like any leaf.
set clock_slew_aim 50
set split_buffer [$db findMaster BUFx12_ASAP7_75t_$primary_vt]
proc slow_clock_pins {limit} {
  set clock_pins [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "is_clock"] {
    if {$pin ni $clock_pins} {
      lappend clock_pins $pin
    }
  }
  set slow {}
  foreach pin $clock_pins {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] && [pin_slew $pin] > $limit} {
      lappend slow $pin
    }
  }
  return $slow
}

# The global route stage's capacity reduction, so that the routes here take the same lanes
set_global_routing_layer_adjustment M2-M7 0.25
detailed_placement
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing

# Slow pins by leaf net, less the tile and bank pins, which have buffers beside them
set slow_pins [slow_clock_pins $clock_slew_aim]
set slow_by_net {}
set own 0
foreach pin $slow_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] in {mtr_tile fakeregfile_64x64}} {
    incr own
    continue
  }
  dict lappend slow_by_net [[$iterm getNet] getName] $iterm
}
set split 0
dict for {name sinks} $slow_by_net {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set input $net
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
  }
  puts "clock pin slew: [llength $sinks] pins of $name, driven by [$driver getName]"
  while {[llength $sinks]} {
    lassign [[lindex $sinks 0] getAvgXY] found seed_x seed_y
    set group {}
    set others {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $seed_x) <= 25000 && abs($y - $seed_y) <= 25000} {
        lappend group $iterm
        incr sum_x $x
        incr sum_y $y
      } else {
        lappend others $iterm
      }
    }
    set group_net [clock_buffer clock_split_$split $split_buffer [expr {$sum_x / [llength $group]}] \
      [expr {$sum_y / [llength $group]}] $input]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    incr split
    set sinks $others
  }
  if {[llength [$net getITerms]] == 1 && $input ne $net} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
puts [format "clock pin slew: %d pins over %.0f ps on global routes (%d of tiles and banks), %d buffers on %d nets" \
  [llength $slow_pins] $clock_slew_aim $own $split [dict size $slow_by_net]]

# TILE VIEW
# The tile's views give, at SS and behind its clk pin, its latest register clock
# arrival and for each bank the earliest register that drives it.
source [string map {_slow.lib _slow_bank_clocks.tcl} $::env(TILE_LIB)]
set tile_latest [lindex $tile_register_clocks 1]
set tile_clock_pins {}
foreach iterm $tile_pins {
  lappend tile_clock_pins [get_pins [[$iterm getInst] getName]/clk]
}
set tile_arrival [mean_arrival $tile_clock_pins]

# DELAY CELLS
# In a chain the kit's hold buffers give about 67 ps (HB4xp67) and 36 ps (HB2xp67) at
# SS. The platform's dont_use list keeps them from the repair only. A step is taken
# while no more than 8 ps of it is surplus, so a padded pin ends within about 10 ps of
# its aim.
set delay_steps {}
foreach {cell delay} {HB4xp67 67 HB2xp67 36 BUFx2 18} {
  lappend delay_steps [list [$db findMaster ${cell}_ASAP7_75t_$primary_vt] $delay]
}
set padded 0
proc delay_input {input need x y} {
  foreach step $::delay_steps {
    lassign $step master delay
    while {$need > $delay - 8} {
      set source [$input getNet]
      $input disconnect
      $input connect [clock_buffer clock_pad_$::padded $master $x $y $source]
      incr ::padded
      set need [expr {$need - $delay}]
    }
  }
}

# BANK DELAY
# Each bank's clock arrives 25 ps ahead of the earliest tile register that drives it,
# which the tile's views give behind its clk pin. A column's chain takes the delay that
# its earliest bank needs, and each bank's own buffer the rest. Aimed at the tile's
# earliest register instead, the banks opened the skew window to 153 ps (run 014).
set bank_lead 25
set bank_clock_pins {}
set bank_targets {}
dict for {memory column} $bank_column {
  set name [string map {\\ ""} [$memory getName]]
  regexp {g_tile\[(\d)\]\.g_bank\[(\d)\]} $name -> tile bank
  set pins [get_pins -of_objects [get_cells $name] -filter "is_clock"]
  lappend bank_clock_pins {*}$pins
  set target [expr {[get_property [get_pins u_tile$tile/clk] arrival_max_rise] \
    + [lindex $tile_bank_clocks $bank] - $bank_lead}]
  dict set bank_targets $memory [list $target $pins]
}
proc bank_need {memory} {
  lassign [dict get $::bank_targets $memory] target pins
  set latest 0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$target - $latest}]
}
foreach pass {1 2} {
  dict for {column chain} $bank_chains {
    set need 1e9
    dict for {memory bank_column_index} $bank_column {
      if {$bank_column_index == $column} {
        set need [expr {min($need, [bank_need $memory])}]
      }
    }
    delay_input [lindex $chain 0] $need [lindex $column_x $column] $band_y
  }
  estimate_parasitics -placement
}
# Every bank's need is read before any of them is padded, since cells added ahead of one
# bank's buffer have no parasitics until the next estimate and make its neighbours read
# early: padded one at a time, 24 banks ended about 35 ps late.
set needs {}
dict for {memory column} $bank_column {
  dict set needs $memory [bank_need $memory]
}
dict for {memory need} $needs {
  set buffer [$block findInst [$memory getName]_clock]
  lassign [$buffer getLocation] x y
  delay_input [$buffer findITerm A] $need $x $y
}
estimate_parasitics -placement
set needs [lmap memory [dict keys $bank_column] {bank_need $memory}]
puts [format "bank delay: tile pins %.1f ps, banks %.1f ps, from %.1f to %.1f ps off their aims" \
  $tile_arrival [mean_arrival $bank_clock_pins] [tcl::mathfunc::min {*}$needs] [tcl::mathfunc::max {*}$needs]]

# LEAVES
set flop_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_clock_pins $pin
  }
}
set sink_pins $flop_clock_pins
foreach iterm $sram_pins {
  lappend sink_pins [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/clk]
}
proc tile_flops_latest {} {
  return [expr {[mean_arrival $::tile_clock_pins] + $::tile_latest}]
}

# LATE LEAVES
# The readout strip's trees reach 220 um and left one leaf 25 ps after the tile's latest
# flop.
raise_late_leaves $sink_pins [tile_flops_latest]

# DELAY LINE
# The top's latest leaf meets the tile view's latest flop. The earlier of the two
# trees gets buffers between the clk port and its root, the tile's only as far as the
# specification's insertion limit of 595 ps. The banks hang on the tile tree and move
# with it.
set insertion_limit 595
set line_cell [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
set stages 0
foreach root {core_clock_root tile_clock_root} {
  set line_input [[$block findInst $root] findITerm A]
  while {$stages < 20} {
    set difference [expr {[tcl::mathfunc::max {*}[dict values [leaf_arrivals $sink_pins]]] - [tile_flops_latest]}]
    if {$root eq "core_clock_root" && $difference > -30} {
      break
    }
    if {$root eq "tile_clock_root" && ($difference < 30 || [tile_flops_latest] + 20 > $insertion_limit)} {
      break
    }
    $line_input disconnect
    $line_input connect [clock_buffer ${root}_delay_$stages $line_cell $root_x $root_y $clock_port_net]
    set line_input [[$block findInst ${root}_delay_$stages] findITerm A]
    incr stages
    estimate_parasitics -placement
  }
}
set tile_arrival [mean_arrival $tile_clock_pins]
puts [format "delay line: %d stages, tile pins %.1f ps, tile flops up to %.1f ps, banks %.1f ps" \
  $stages $tile_arrival [tile_flops_latest] [mean_arrival $bank_clock_pins]]

# BALANCE
# Every leaf ends within 30 ps below the tile view's latest flop. The aim stays fixed,
# so that a padded leaf never raises it. A clock gate whose leaves all arrive early
# gets the delay at its own clock pin, which keeps its enable paths short.
set window 30
set aim [expr {[tile_flops_latest] - $window / 2}]
proc clock_gate_of {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves [leaf_arrivals $sink_pins]
puts [format "balance: %d leaves from %.1f to %.1f ps, aim %.1f ps" [dict size $leaves] \
  [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]] $aim]
set gate_needs {}
dict for {name arrival} $leaves {
  set gate [clock_gate_of [$block findNet $name]]
  set need [expr {$aim - $arrival}]
  if {$gate ne "" && (![dict exists $gate_needs $gate] || $need < [dict get $gate_needs $gate])} {
    dict set gate_needs $gate $need
  }
}
dict for {gate need} $gate_needs {
  lassign [$gate getLocation] x y
  delay_input [$gate findITerm CLK] [expr {$need - $window / 3}] $x $y
}
estimate_parasitics -placement

set pad_driver [$db findMaster BUFx12_ASAP7_75t_$primary_vt]
foreach pass {1 2} {
  set leaves [leaf_arrivals $sink_pins]
  puts [format "balance pass %d: leaves from %.1f to %.1f ps" $pass \
    [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]]]
  dict for {name arrival} $leaves {
    set need [expr {$aim - $arrival}]
    if {$need < $window / 2} {
      continue
    }
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y

    # A leaf buffer that drives only sinks gets the cells at its input. Elsewhere the
    # cells go after the net and a buffer takes over its sinks.
    set sinks {}
    set pure [string match BUF* [[$driver getMaster] getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend sinks $iterm
      } else {
        set pure 0
      }
    }
    if {$pure} {
      set input [$driver findITerm A]
    } else {
      # The new buffer and its delay cells stand at its sinks' centre. A BUFx8 at the old
      # driver left three of the readout skid's clock pins at 95.5 ps of slew at TT on
      # global routes.
      set need [expr {$need - 35}]
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
      set x [expr {$sum_x / [llength $sinks]}]
      set y [expr {$sum_y / [llength $sinks]}]
      set sink_net [clock_buffer clock_pad_$padded $pad_driver $x $y $net]
      set input [[$block findInst clock_pad_$padded] findITerm A]
      incr padded
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $sink_net
      }
    }
    delay_input $input $need $x $y
  }
  estimate_parasitics -placement
}
set leaves [leaf_arrivals $sink_pins]
puts [format "balance: %d delay cells, leaves from %.1f to %.1f ps, top flops %.1f ps" $padded \
  [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]] \
  [mean_arrival $flop_clock_pins]]

# PROPAGATED CLOCKS
estimate_parasitics -placement
close [open $build/reports/4_cts_skew.rpt w]
foreach corner $corners {
  report_clock_skew -scenes $corner >> $build/reports/4_cts_skew.rpt
  report_clock_latency -scenes $corner >> $build/reports/4_cts_skew.rpt
}
write_db $build/4_1_cts_tree.odb
if {[info exists ::env(MTR_TREE_ONLY)]} {
  exit
}

# TIMING REPAIR
# Hold is repaired here with 15 ps of margin, because the top's hold repair on
# global-route parasitics did not finish in an hour.
repair_timing -setup -repair_tns 100 -max_passes 200 -setup_margin 10
repair_hold 15
repair_timing -setup -repair_tns 100 -max_passes 100 -setup_margin 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
foreach corner $corners {
  report_clock_skew -scenes $corner
}
report_cells cts $build/reports/cells.txt

# CLOCK LAYERS ON THE LONG NETS OF THE BUILT TREES
# The tree builder's nets above the leaves carry no rule, so global routing may take them
# on M2 to M4. On run 039's routed top, the readout skid's gated trees (head_clk nets of
# 229 and 94 um, spare_clk of 202 and 85 um), the readout columns' data clocks (61 to
# 96 um) and the chain master's chain_data clock (60 and 76 um) brought their leaves up to
# 133 ps later than the balance read (run 038), and the ECO's hold repair followed them
# (run 039). Each such net of 60 um or more takes the trunk's rule, which gives it M5 to
# M7; the shorter ones stay as they are, since the rule on all 342 of them cost 31 ps of
# setup at global route (run 038). On run 039's tree, 12 nets: window 140.1 ps at SS at
# global route against 165.8, setup -36.9 ps against -64.6, hold -52.0 ps at FF against
# -85.3 (run 040).
set long_clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set above 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT"
        && [regexp {^(BUF|HB|ICG|CKINV|INV)} [[$inst getMaster] getName]]} {
      set above 1
    }
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {!$above} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span >= 60} {
    $net setNonDefaultRule $trunk_rule
    incr long_clock_nets
  }
}
puts "clock layers: trunk rule given to $long_clock_nets long clock nets above the leaves"

write_db $build/4_cts.odb
