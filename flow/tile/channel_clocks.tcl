# CHANNEL CLOCKS
# The mean clock arrival behind the tile's clk pin of the registers that capture from its
# west pins (chain_in_*, ring_in_*) and of those that launch into its east pins
# (chain_out_*, ring_out_*), at one corner, from the routed tile and its extracted wires.
# The top's ECO balances its own registers at the ends of the chain and ring against them
# (flow/common/eco.tcl, NEIGHBOUR HOPS). Arrivals are midway between early and late, as
# the project's clock-tree check takes them, so that the 5% derate does not count, and the
# constraints are the views' ones, without a driving cell on the clk port.
source flow/common/load.tcl
set corner [lindex $corners 0]
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $build/mtr_tile_views.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
proc channel_mean {label ends} {
  set found {}
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {[dict exists $::registers $cell]} {
      dict set found $cell [mid_arrival [dict get $::registers $cell]]
    }
  }
  if {![dict size $found]} {
    error "channel clocks: no register at the $label pins"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $found]] / [dict size $found]}]
  puts [format "channel clocks at %s: %s, %d registers, mean %.1f ps, %.1f to %.1f ps" $::corner $label \
    [dict size $found] $mean [tcl::mathfunc::min {*}[dict values $found]] [tcl::mathfunc::max {*}[dict values $found]]]
  return [list [format %.1f $mean] [dict size $found]]
}
lassign [channel_mean west [get_fanout -from [get_ports {chain_in_* ring_in_*}] -endpoints_only -flat \
  -trace_arcs enabled]] west west_count
lassign [channel_mean east [get_fanin -to [get_ports {chain_out_* ring_out_*}] -startpoints_only -flat \
  -trace_arcs enabled]] east east_count
set file [open $build/mtr_tile_${corner}_channel_clocks.tcl w]
puts $file "# Written by flow/tile/channel_clocks.tcl: mean clock arrival (ps) behind the clk pin of the"
puts $file "# $west_count registers that capture from the west pins and the $east_count that launch into the east pins"
puts $file "set tile_channel_clocks {$west $east}"
close $file
