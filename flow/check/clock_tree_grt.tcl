source flow/common/load.tcl
set corner [lindex $corners 0]
set tag [dict get $corner_tags $corner]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "5_1_grt.odb"}]
load_stage $database
set block [ord::get_db_block]

proc ps {value} {
  return [format %.1f $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "a port"
  }
  return "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# CLOCK PINS
# Register clock pins of clk, the tiles' included, and every SRAM clock pin: a bank's write
# clock has no clock-to-output arc and is not among the register clock pins.
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "is_clock"] {
  dict set clock_pins [get_full_name $pin] $pin
}
set all_clock_pins $clock_pins
set leaf_pins {}
set bank_pins {}
foreach {name pin} $clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    dict unset clock_pins $name
  } elseif {$master eq "fakeregfile_64x64"} {
    dict set bank_pins $name $pin
  } elseif {$master ne "mtr_tile"} {
    dict set leaf_pins $name $pin
  }
}

# Slews on placement estimates, for comparison with the global route's
estimate_parasitics -placement
set placement_slews {}
dict for {name pin} $clock_pins {
  dict set placement_slews $name [slew $pin]
}
estimate_parasitics -global_routing
report_worst_slack -max

# The path ends are read at once: a later search frees them.
set ready_path [lindex [find_timing_paths -from [get_ports vis_ready] -path_delay max] 0]
set ready_end [get_property $ready_path endpoint]
set ready_slack [get_property $ready_path slack]

# SLEWS
set over 0
set sign_off 0
set slow {}
dict for {name pin} $clock_pins {
  set value [slew $pin]
  if {$value > 50} {
    incr over
    lappend slow [list $value $name [ps [dict get $placement_slews $name]] [driver $pin]]
  }
  if {$value > 60} {
    incr sign_off
  }
}
puts "clock $tag: [dict size $clock_pins] clock pins, $over over 50 ps, $sign_off over 60 ps"
set gates_over 0
dict for {name pin} $all_clock_pins {
  if {![dict exists $clock_pins $name] && [slew $pin] > 50} {
    incr gates_over
  }
}
puts "clock $tag: [expr {[dict size $all_clock_pins] - [dict size $clock_pins]}] clock gate pins, $gates_over over 50 ps"
foreach entry [lsort -real -decreasing -index 0 $slow] {
  lassign $entry value name estimate driver
  puts "clock $tag: slow pin [ps $value] ps (placement $estimate ps) $name driven by $driver"
}

# TILE PINS
source [string map [list _slow.lib _${corner}_bank_clocks.tcl] $::env(TILE_LIB)]
lassign $tile_register_clocks register_earliest register_latest
set tile_arrivals {}
set halves {0 {} 1 {}}
for {set t 0} {$t < 8} {incr t} {
  set pin [get_pins u_tile$t/clk]
  set value [arrival $pin]
  dict set tile_arrivals $t $value
  set column [expr {$t < 4 ? $t : 7 - $t}]
  dict lappend halves [expr {$column / 2}] $value
  puts "clock $tag: u_tile$t/clk arrival [ps $value] ps, slew [ps [slew $pin]] ps (placement\
    [ps [dict get $placement_slews u_tile$t/clk]] ps), driver [driver $pin]"
}
set pins [dict values $tile_arrivals]
puts "clock $tag: tile pins [ps [tcl::mathfunc::min {*}$pins]] to [ps [tcl::mathfunc::max {*}$pins]] ps,\
  spread [ps [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]] ps, half 1 minus\
  half 0 [ps [expr {[mean [dict get $halves 1]] - [mean [dict get $halves 0]]}]] ps"

# BANKS
# Offset from the aim: the bank's latest clock pin against its tile's pin, the view's
# earliest register that feeds the bank, less the 25 ps lead.
set offsets {}
set bank_arrivals {}
dict for {name pin} $bank_pins {
  regexp {g_tile\[(\d)\]\.g_bank\[(\d)\]} [string map {\\ ""} $name] -> t bank
  set value [arrival $pin]
  lappend bank_arrivals [list $value $name]
  set key $t.$bank
  if {![dict exists $offsets $key] || $value > [dict get $offsets $key]} {
    dict set offsets $key $value
  }
}
dict for {key value} $offsets {
  lassign [split $key .] t bank
  dict set offsets $key [expr {$value - ([dict get $tile_arrivals $t] + [lindex $tile_bank_clocks $bank] - 25)}]
}
puts "clock $tag: banks [ps [lindex [lsort -real -index 0 $bank_arrivals] 0 0]] to\
  [ps [lindex [lsort -real -index 0 $bank_arrivals] end 0]] ps, off their aims from\
  [ps [tcl::mathfunc::min {*}[dict values $offsets]]] to [ps [tcl::mathfunc::max {*}[dict values $offsets]]] ps"

# LEAVES AND WINDOW
set leaves {}
dict for {name pin} $leaf_pins {
  lappend leaves [list [arrival $pin] $name]
}
set leaves [lsort -real -index 0 $leaves]
set top_registers {}
dict for {name pin} $leaf_pins {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
    lappend top_registers [arrival $pin]
  }
}
puts "clock $tag: top leaves [ps [lindex $leaves 0 0]] ps at [lindex $leaves 0 1] to [ps [lindex $leaves end 0]] ps at\
  [lindex $leaves end 1], top registers' mean [ps [mean $top_registers]] ps"
foreach entry [lrange $leaves end-4 end] {
  puts "clock $tag: late leaf [ps [lindex $entry 0]] ps [lindex $entry 1] driven by\
    [driver [dict get $leaf_pins [lindex $entry 1]]]"
}
set earliest_bank [lindex [lsort -real -index 0 $bank_arrivals] 0]
set late_tile [expr {[tcl::mathfunc::max {*}$pins] + $register_latest}]
set early_tile [expr {[tcl::mathfunc::min {*}$pins] + $register_earliest}]
set late_end [expr {max([lindex $leaves end 0], $late_tile)}]
puts "clock $tag: window [ps [expr {$late_end - [lindex $earliest_bank 0]}]] ps from [ps [lindex $earliest_bank 0]] ps at\
  [lindex $earliest_bank 1] to [ps $late_end] ps ([expr {$late_end == $late_tile ? "tile registers" : [lindex $leaves end 1]}]);\
  tile registers [ps $early_tile] to [ps $late_tile] ps"

# HOPS
# Mean arrival of the top's clk registers that launch into a tile's west pins or capture
# from its east pins, less that tile's pin
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
}
proc group_mean {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::registers $cell] && ![string match u_tile* $cell]} {
      dict set found $cell [arrival [dict get $::registers $cell]]
    }
  }
  if {![dict size $found]} {
    return {0 0}
  }
  return [list [dict size $found] [mean [dict values $found]]]
}
foreach {label tile side} {west 0 in east_capture 3 out east_launch 4 in} {
  set ports [get_pins [list u_tile$tile/chain_${side}_* u_tile$tile/ring_${side}_*]]
  if {$side eq "in"} {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  }
  lassign [group_mean $ends] count value
  if {!$count} {
    puts "clock $tag: $label no registers"
    continue
  }
  puts "clock $tag: $label [ps [expr {$value - [dict get $tile_arrivals $tile]}]] ps, $count registers at\
    [ps $value] ps against u_tile$tile/clk"
}

# VIS_READY CLOCK GATE
set gate [get_cells -of_objects $ready_end]
set gate_clock [get_pins -of_objects $gate -filter "is_clock"]
set gate_leaves {}
set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    } else {
      set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $all_clock_pins $name]} {
        lappend gate_leaves [arrival [dict get $all_clock_pins $name]]
      }
    }
  }
}
if {![llength $gate_leaves]} {
  set gate_leaves 0
}
puts "clock $tag: vis_ready gate [get_full_name $gate] slack [ps $ready_slack] ps, clock [ps [arrival $gate_clock]] ps,\
  [llength $gate_leaves] leaves at [ps [mean $gate_leaves]] ps mean, the top registers' mean [ps [mean $top_registers]] ps,\
  reference [lsort [array names ::clock_arrival::chosen]]"

# TIMING
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -from [get_ports vis_ready] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_cells probe_$tag $build/reports/probe_cells.txt
