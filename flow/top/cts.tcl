source flow/common/load.tcl
read_db $build/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/mtr_top.sdc
top_parasitics
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK PLAN
# The tiles' flops are clocked through their own trees, about 300 ps at SS behind the
# tile's clk pin, so the top builds two trees from the clk port: one to the eight tile
# pins, and one to its own flops and clock gates that starts behind a delay line of
# about the tile's insertion delay. The 64 bank clock pins hang on the tile tree and
# the four cluster SRAMs on the register tree. Left to the tree builder, the tiles and
# memories share a macro tree, which put the top's flops between 467 and 1,108 ps.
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

# REGISTER TREES
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$primary_vt
}
set root_buffer [$db findMaster BUFx12_ASAP7_75t_$primary_vt]
repair_clock_inverters
clock_tree_synthesis -root_buf [$root_buffer getName] -buf_list $clock_buffers -repair_clock_nets \
  -sink_clustering_enable

# TILE TREE
# The eight tile pins face the band, a column's two pins one above the other. A hand
# placed tree reaches them with equal wire: a root in the band over the clk pin, which
# stands in the channel between columns 1 and 2, one buffer for each half, and one for
# each column that drives both of its pins. The tree builder stopped with CTS-0065
# when called a second time in one session.
set core_roots [$clock_port_net getITerms]
set columns {}
foreach iterm $tile_pins {
  regexp {u_tile(\d)} [[$iterm getInst] getName] -> index
  set column [expr {$index < 4 ? $index : 7 - $index}]
  lassign [$iterm getAvgXY] found x y
  dict lappend columns $column [list $x $y $iterm]
}
set column_x {}
set band_y 0
foreach column {0 1 2 3} {
  set pins [dict get $columns $column]
  lappend column_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  set band_y [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
}
# Verilator refuses a net that has the name of an instance, so each output net adds "_net".
proc clock_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}
set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set root_net [clock_buffer tile_clock_root $root_buffer $root_x $band_y $clock_port_net]

# halves and columns
set column_nets {}
foreach half {0 1} {
  set left [lindex $column_x [expr {2 * $half}]]
  set right [lindex $column_x [expr {2 * $half + 1}]]
  set half_net [clock_buffer tile_clock_half_$half $root_buffer [expr {($left + $right) / 2}] $band_y \
    $root_net]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set column_net [clock_buffer tile_clock_column_$column $root_buffer [lindex $column_x $column] $band_y \
      $half_net]
    dict set column_nets $column $column_net
    foreach pin [dict get $columns $column] {
      [lindex $pin 2] connect $column_net
    }
  }
}
set ::clock_tree_built 1
read_sdc constraints/mtr_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DELAY LINE
# The tile view's largest clock tree path at SS is the target for the top's flops
# behind the tile pins' own arrival. Buffers go one at a time between the clk port
# and the register tree's root until the flops' mean arrival reaches it.
set view [open [string map [list _slow.lib _[lindex $corners 0].lib] $::env(TILE_LIB)]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> tile_insertion
close $view
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set tile_clock_pins {}
foreach iterm $tile_pins {
  lappend tile_clock_pins [get_pins [[$iterm getInst] getName]/clk]
}
set flop_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_clock_pins $pin
  }
}
set target [expr {[mean_arrival $tile_clock_pins] + $tile_insertion}]
set delay_buffer [$db findMaster BUFx4_ASAP7_75t_$primary_vt]
set stages 0
while {[mean_arrival $flop_clock_pins] < $target - 10 && $stages < 40} {
  set net [clock_buffer core_clock_delay_$stages $delay_buffer $root_x $band_y $clock_port_net]
  foreach iterm $core_roots {
    $iterm disconnect
    $iterm connect $net
  }
  set core_roots [list [[$block findInst core_clock_delay_$stages] findITerm A]]
  incr stages
  estimate_parasitics -placement
}
puts [format "delay line: %d stages, tile pins %.1f ps, top flops %.1f ps, target %.1f ps" \
  $stages [mean_arrival $tile_clock_pins] [mean_arrival $flop_clock_pins] $target]

# MEMORY CLOCK PINS
# Banks take their column's tile clock through a buffer each, ahead of the tile flops
# that write them by the tile's own insertion delay: on the register tree, their write
# ports missed hold by up to 126 ps at FF. A bank's two clock pins load 50 fF. The cluster SRAMs at the west end join the register tree's
# nearest leaf, beside the flops that they talk to.
set core_flops {}
foreach pin $flop_clock_pins {
  dict set core_flops [get_full_name [get_cells -of_objects $pin]] 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $core_flops [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # Only leaves with no clock gate between them and the port: the first routed top hung
  # a cluster SRAM on a gated leaf, and sign-off's equivalence and workload on the final
  # netlist failed on it.
  set gated 0
  set upstream $net
  while {[set source [$upstream getFirstOutput]] ne "NULL"} {
    set master [[[$source getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    set upstream [[[$source getInst] findITerm A] getNet]
  }
  if {!$gated} {
    dict set leaves [$net getName] [list [$driver getInst] $net]
  }
}
set leaves [dict values $leaves]
if {![llength $leaves]} {
  error "no leaf buffers of the register tree"
}
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e12
  set memory [$iterm getInst]
  if {[[$memory getMaster] getName] eq "fakeregfile_64x64"} {
    set best [$block findNet [$memory getName]_clock_net]
    if {$best eq "NULL"} {
      foreach column {0 1 2 3} {
        set d [expr {abs([lindex $column_x $column] - $x)}]
        if {$d < $distance} {
          set distance $d
          set column_net [dict get $column_nets $column]
        }
      }
      set best [clock_buffer [$memory getName]_clock $root_buffer $x $y $column_net]
    }
  } else {
    foreach leaf $leaves {
      lassign $leaf inst net
      lassign [$inst getLocation] leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
  }
  $iterm connect $best
}
# PROPAGATED CLOCKS
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency >> $build/reports/4_cts_skew.rpt
write_db $build/4_1_cts_tree.odb
if {[info exists ::env(MTR_TREE_ONLY)]} {
  exit
}

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 200 -setup_margin 10
repair_hold 8
repair_timing -setup -repair_tns 100 -max_passes 100 -setup_margin 10
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew
report_cells cts $build/reports/cells.txt

write_db $build/4_cts.odb
