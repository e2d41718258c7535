source flow/common/load.tcl
read_db $build/3_place.odb
set ::SIGNOFF_MODE func
read_sdc constraints/mtr_top.sdc
top_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would put the 64 bank clock pins and the four cluster SRAMs on the
# macro tree with the tiles, well ahead of the top's flops. They are taken off clk
# here and join the register tree's nearest leaf once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_64x64}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
puts "memory clock pins off the tree: [llength $memory_pins]"

# CLOCK TREES
# clk reaches the eight tiles' clk pins, whose views carry the tile's own insertion
# delay, the top's flops and its clock gates. ring_clk has a small tree at the west end.
set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$primary_vt
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Leaves of the clk register tree: nets of the tree's buffers that reach flops
set leaves {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves [list $inst $net]
  }
}
if {![llength $leaves]} {
  error "no leaf buffers of the register tree"
}

# Each memory clock pin joins the leaf whose buffer stands nearest.
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $iterm connect $best
}
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc constraints/mtr_top.sdc
set_propagated_clock [all_clocks]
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
