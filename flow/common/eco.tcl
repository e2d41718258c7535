source flow/common/load.tcl
source flow/common/clock_nets.tcl
load_stage 5_2_route.odb
set block [ord::get_db_block]

# The repairs' parasitic updates route their changed nets incrementally. On run 019's top
# the first clock-pin buffer stopped the stage there with GRT-0232 (routing congestion too
# high), although the full global route had no overflow; with congestion allowed, a repeat
# passed that step with 9 buffers on 7 nets. The detailed route settles what is left.
grt::set_allow_congestion 1

# GLOBAL ROUTES
# The routed database keeps its global routes only as guides. They are loaded back,
# so that the incremental global route below routes only the changed nets again.
if {![grt::have_routes]} {
  error "no global route guides in 5_2_route.odb"
}
# At the top the routes loaded back from the guides can miss a pin: on run 037's top the
# slew repair stopped with RSZ-0074 on u_readout/net12110 (a route to 36 of its 37 pins).
# The top is therefore routed globally again before the repairs, with the global-route
# stage's capacity reduction; its detailed wires stay as they are.
if {$level eq "top"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route
}

# EXTRACTED PARASITICS
# Extraction rewrites every wire in its own order, which the detailed router then
# reads as broken (665,969 markers in the first pass), so each wire is put back from
# a copy.
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  dict for {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
}

proc read_extracted {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# NETS, WIRES AND MASTERS BEFORE THE REPAIRS
# Pins of every signal net, with their cells' masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
# Wires of every signal net, by their number of entries. The repairs can leave a net's
# pins as they were and its wire changed: on run 014's top, net2973 kept its pins and lost
# all 1,023 entries of its wire (run 016).
proc wire_entries {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire count]}]
}
set pins_before {}
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_entries $net]
  }
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

extract $build/5_3_eco_before.spef

# CLOCK DELAY CELLS ON THE ROUTED WIRES
# The clock-tree stage pads early branches with delay cells on placement estimates, and
# the routed wires bring some padded branches in late. On run 042's routed top the readout
# skid's head gate, behind one HB2xp67 (clock_pad_48), clocked the skid's 233 output
# registers up to 61 ps after the port reference at SS, and sign-off read port skew 60.2 ps
# against 50. On the extracted wires a delay cell before port registers, those that take
# an input port or drive an output port, steps down to the next faster master (HB4xp67,
# HB2xp67, BUFx2), one cell at a time from the root, while the latest register behind it
# is over 35 ps after the mean of the top's registers at SS and the earliest is no more
# than 20 ps ahead of that mean. The masters share their pins and have the same or a
# smaller footprint, so each cell stays where it is, and only its two nets are routed
# again. A cell that drives a tile or memory clock pin stays as it is. The other late
# leaves are left to the tree: on run 042's routed wires the same step on the readout
# columns' data gate as well cost 18 ps of setup on the read index paths into them.
# Arrivals are midway between early and late at the slow corner, as sign-off takes them.
# The cells are swapped on the extracted wires alone, before the parasitic estimate is
# made: a master swapped after it left the estimate inconsistent (EST-0104 in the slew
# repair).
if {$level eq "top"} {
  read_extracted $build/5_3_eco_before.spef
  read_sdc constraints/mtr_$level.sdc
  set_propagated_clock [all_clocks]
  read_extracted $build/5_3_eco_before.spef
  report_stage 5_3_eco_extracted
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pad_scene slow
  proc clock_mid {pin {scene ""}} {
    if {$scene eq ""} {
      set scene $::pad_scene
    }
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late ""
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_scene] && $path_scene eq $scene} {
          set time [expr {[$path arrival] * 1e12}]
          if {$side eq "min"} {
            set early [expr {$early eq "" ? $time : min($early, $time)}]
          } else {
            set late [expr {$late eq "" ? $time : max($late, $time)}]
          }
        }
      }
      $paths finish
    }
    if {$early eq "" || $late eq ""} {
      error "clock arrival: no clk arrival at $scene on [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
  }
  # Register clock pins behind a clock cell, or "" if a tile or memory is among them
  proc registers_behind {inst {output Y}} {
    set pins {}
    set nets [list [[$inst findITerm $output] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          set pin [get_pins "[$load getName]/CLK"]
          if {[llength $pin] != 1} {
            error "clock delay cells: no single clock pin on [$load getName]"
          }
          lappend pins $pin
          continue
        }
        set outputs {}
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        # The tree builder's dummy loads (clkload*, buffers and inverters) drive no net.
        if {![llength $outputs]} {
          continue
        }
        if {[regexp {^(BUF|HB|ICG)} $master]} {
          lappend nets {*}$outputs
        } else {
          return ""
        }
      }
    }
    return $pins
  }
  set pad_steps [dict create HB4xp67 HB2xp67 HB2xp67 BUFx2]
  set pad_cells {}
  foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      lappend pad_cells $inst
    }
  }
  set top_flops {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend top_flops $pin
    }
  }
  set port_registers {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "output"} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 5] {
    set pin [get_property $path startpoint]
    if {[get_property $pin direction] ne "input"} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pad_behind {}
  set pad_depth {}
  foreach inst $pad_cells {
    set pins [registers_behind $inst]
    set ports 0
    foreach pin $pins {
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        incr ports
      }
    }
    if {$ports} {
      dict set pad_behind $inst $pins
      set depth 0
      set net [[$inst findITerm A] getNet]
      while {[$net getFirstOutput] ne "NULL"} {
        incr depth
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      dict set pad_depth $inst $depth
    }
  }
  set pad_order [lsort -command {apply {{a b} {
    expr {[dict get $::pad_depth $a] - [dict get $::pad_depth $b]}}}} [dict keys $pad_behind]]
  set stepped 0
  while {$stepped < 40} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $top_flops {clock_mid $pin}]] / [llength $top_flops]}]
    set chosen ""
    foreach inst $pad_order {
      set base [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
      if {![dict exists $pad_steps $base]} {
        continue
      }
      set mids [lmap pin [dict get $pad_behind $inst] {clock_mid $pin}]
      set late [expr {[tcl::mathfunc::max {*}$mids] - $mean}]
      set early [expr {[tcl::mathfunc::min {*}$mids] - $mean}]
      if {$late > 35 && $early > -20} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set master [regsub {^[^_]+} [[$chosen getMaster] getName] [dict get $pad_steps $base]]
    puts [format "clock delay cells: %s from %s to %s, %d registers from %+.1f to %+.1f ps against\
      the mean of %.1f ps at SS" [$chosen getName] [[$chosen getMaster] getName] $master \
      [llength $mids] $early $late $mean]
    replace_cell [$chosen getName] $master
    incr stepped
  }
  puts "clock delay cells: $stepped steps on [dict size $pad_behind] delay cells before port registers\
    ([dict size $port_registers] port registers)"
}

# The extracted wires replace the global route estimate on every net. Nets that the
# repairs change fall back to the estimate on their new global routes.
estimate_parasitics -global_routing
read_extracted $build/5_3_eco_before.spef

# The port budgets count from the clock arrival at the register nearest the mean, which
# the SDC picks when it is read: here first without parasitics. On run 014's top that
# register read 623 ps where sign-off's read 557 ps. The SDC is read again on the extracted
# parasitics, and they again after it, as in sign-off.
read_sdc constraints/mtr_$level.sdc
set_propagated_clock [all_clocks]
read_extracted $build/5_3_eco_before.spef

# NEIGHBOUR HOPS
# The specification holds each neighbour hop, the mean capture arrival less the mean launch
# arrival across a channel, to 15 ps at FF, and has the top's registers balanced against the
# tile views that it holds. Four hops have the top's own registers at one end: the chain and
# ring masters before tile 0 and after tile 7, and the east turn between tiles 3 and 4. The
# clock-tree stage balances on placement estimates, against the tile views of its own time.
# On run 044 (the tile laid out again, run 043's top) the project's clock-tree check read
# +41.0 ps from the masters to tile 0, -36.5 ps from tile 7 to the masters and +15.8 ps from
# the east turn to tile 4: the top's end registers clock early. Here, on the extracted wires,
# the tile's side of each such hop is its clk pin's arrival plus the mean behind the pin that
# the tile's views give (flow/tile/channel_clocks.tcl), both midway between early and late at
# FF, as the check takes them. While a hop is over 10 ps, 5 ps inside the limit for the new
# wires and the check's flat reading, the clock gate with most of the early end's registers
# gets a delay cell at its clock pin. On run 044's routed top, at the chain master's gate,
# the kit's LVT hold buffers and BUFx2 gave these delays at FF and SS (ps); each is about
# 1.8 times slower at SS, so a hop closed at FF moves these registers further at SS.
set hop_limit 15
set hop_aim 10
set hop_cells {HB4xp67 32.6 59.2 HB2xp67 16.6 30.9 HB1xp67 9.3 17.7 BUFx2 5.5 9.2}
# Registers moved later move the mean clock arrival that the port budgets count from, and
# sign-off holds every port register to 50 ps of that mean. A cell goes in only while, by
# the delays above, every port register stays within 47 ps of the new mean at SS and FF.
set hop_port_limit 47
if {$level eq "top"} {
  source [string map {_slow.lib _fast_channel_clocks.tcl} $::env(TILE_LIB)]
  lassign $tile_channel_clocks tile_west_capture tile_east_launch
  set hop_registers {}
  foreach pin $top_flops {
    dict set hop_registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  proc hop_ends {pins side} {
    if {$side eq "launch"} {
      set ends [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled]
    } else {
      set ends [get_fanout -from $pins -endpoints_only -flat -trace_arcs enabled]
    }
    set found {}
    foreach pin $ends {
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[dict exists $::hop_registers $name]} {
        dict set found $name [dict get $::hop_registers $name]
      }
    }
    return [dict values $found]
  }
  # The clock gate above a register, through buffers and delay cells, or ""
  proc hop_gate {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        return $driver
      }
      if {![regexp {^(BUF|HB)} $master]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  # {label tile side registers} for each channel with the top's registers at one end
  set hop_channels {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set launch [hop_ends [get_pins [list u_tile$tile/chain_in_* u_tile$tile/ring_in_*]] launch]
    if {[llength $launch]} {
      lappend hop_channels [list "top > u_tile$tile" $tile launch $launch]
    }
    set capture [hop_ends [get_pins [list u_tile$tile/chain_out_* u_tile$tile/ring_out_*]] capture]
    if {[llength $capture]} {
      lappend hop_channels [list "u_tile$tile > top" $tile capture $capture]
    }
  }
  if {[llength $hop_channels] != 4} {
    error "neighbour hops: [llength $hop_channels] channels with the top's registers at one end, not 4"
  }
  proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  # Hop of each channel at FF: capture less launch
  proc hops {} {
    worst_slack -max
    worst_slack -min
    set result {}
    foreach channel $::hop_channels {
      lassign $channel label tile side pins
      set top [mean_of [lmap pin $pins {clock_mid $pin fast}]]
      set pin_time [clock_mid [get_pins u_tile$tile/clk] fast]
      if {$side eq "launch"} {
        lappend result [expr {$pin_time + $::tile_west_capture - $top}]
      } else {
        lappend result [expr {$top - $pin_time - $::tile_east_launch}]
      }
    }
    return $result
  }
  # Port registers' greatest distance from the registers' mean at a corner, if the
  # registers behind a gate came later by a delay
  proc port_spread {scene moved delay} {
    set times {}
    foreach pin $::top_flops {
      dict set times [get_full_name $pin] [clock_mid $pin $scene]
    }
    foreach pin $moved {
      dict set times [get_full_name $pin] [expr {[dict get $times [get_full_name $pin]] + $delay}]
    }
    set mean [mean_of [dict values $times]]
    set spread 0
    foreach pin $::top_flops {
      if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        set spread [expr {max($spread, abs([dict get $times [get_full_name $pin]] - $mean))}]
      }
    }
    return $spread
  }
  # The registers moved later move the mean, and with it the port registers that clock
  # earliest, the ingest skid's, come further ahead of it: on run 044's routed top the ingest
  # skid's input registers were 38.4 ps ahead of the mean at SS, where their inputs had 8.5 ps
  # of setup slack. So after the hop cells, while a port register is over 40 ps ahead of the
  # mean at SS, the clock gate behind which only port registers hang, with the earliest of
  # them, gets a BUFx2 at its clock pin, if every path from its registers has the cell's
  # delay at SS and 10 ps to spare. Then the hops are taken again with the room that this
  # gives, up to three rounds.
  set port_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set behind [registers_behind $inst GCLK]
    if {![llength $behind]} {
      continue
    }
    set all_ports 1
    foreach pin $behind {
      if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        set all_ports 0
      }
    }
    if {$all_ports} {
      dict set port_gates $inst $behind
    }
  }
  # insert_buffer legalises each new cell with the detailed placer, which stopped on a
  # floating-point error (SIGFPE in pointOffMacro) when it was the session's first placement
  # command (run 045's second start). A detailed placement with every cell locked sets the
  # placer up and moves nothing.
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  set hop_pads 0
  set port_pads 0
  for {set round 1} {$round <= 3} {incr round} {
    set pads_before [expr {$hop_pads + $port_pads}]
    set hop_closed {}
    while {$hop_pads < 12} {
      set values [hops]
      puts "neighbour hops: [join [lmap channel $hop_channels value $values {format "%s %+.1f ps" [lindex $channel 0] $value}] {, }]"
      # The channel whose top end is furthest early beyond the aim
      set chosen ""
      set excess 0
      foreach channel $hop_channels value $values {
        lassign $channel label tile side pins
        set early [expr {$side eq "launch" ? $value - $hop_aim : -$value - $hop_aim}]
        if {$early > $excess && $label ni $hop_closed} {
          set chosen $channel
          set excess $early
        }
      }
      if {$chosen eq ""} {
        break
      }
      lassign $chosen label tile side pins
      set counts {}
      foreach pin $pins {
        set gate [hop_gate $pin]
        if {$gate ne ""} {
          dict incr counts $gate
        }
      }
      if {![dict size $counts]} {
        puts "neighbour hops: $label has no clock gate above its registers"
        lappend hop_closed $label
        continue
      }
      set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      set moved [registers_behind $gate GCLK]
      # The smallest cell that closes the excess, else the largest, where no other channel
      # that the gate's registers reach would go beyond the aim on the other side and the
      # port registers stay within their limit
      set choice ""
      set options {}
      foreach {cell fast slow} $hop_cells {
        lappend options [list $cell $fast $slow]
      }
      foreach option [lreverse $options] {
        lassign $option cell fast slow
        set fits 1
        foreach channel $hop_channels value $values {
          lassign $channel other_label other_tile other_side other_pins
          set share [expr {[llength [lsearch -all -inline -exact [lmap pin $other_pins {hop_gate $pin}] $gate]] \
            / double([llength $other_pins])}]
          set next [expr {$other_side eq "launch" ? $value - $fast * $share : $value + $fast * $share}]
          if {$other_label ne $label && abs($next) > $hop_aim && abs($next) > abs($value)} {
            set fits 0
          }
        }
        foreach {scene delay} [list slow $slow fast $fast] {
          if {[port_spread $scene $moved $delay] > $hop_port_limit} {
            set fits 0
          }
        }
        if {!$fits} {
          continue
        }
        set choice $option
        set share [expr {[dict get $counts $gate] / double([llength $pins])}]
        if {$fast * $share >= $excess} {
          break
        }
      }
      if {$choice eq ""} {
        puts "neighbour hops: no delay cell fits at [$gate getName] for $label"
        lappend hop_closed $label
        continue
      }
      lassign $choice cell fast slow
      lassign [$gate getLocation] x y
      set units [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -net [get_nets -of_objects [get_pins [$gate getName]/CLK]] \
        -load_pins [get_pins [$gate getName]/CLK] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name hop_pad_$hop_pads -net_name hop_pad_${hop_pads}_net
      puts [format "neighbour hops: %s for %s at %s, %.1f ps over the aim; %d registers behind the gate" \
        hop_pad_$hop_pads ${cell}_ASAP7_75t_L [$gate getName] $excess [llength $moved]]
      incr hop_pads
    }
    # PORT REGISTERS AHEAD OF THE MEAN
    while {$port_pads < 6} {
      worst_slack -max
      worst_slack -min
      set times {}
      foreach pin $top_flops {
        dict set times [get_full_name $pin] [clock_mid $pin slow]
      }
      set mean [mean_of [dict values $times]]
      set chosen ""
      set lead 40
      dict for {gate pins} $port_gates {
        set early [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins {dict get $times [get_full_name $pin]}]]}]
        if {$early > $lead} {
          set chosen $gate
          set lead $early
        }
      }
      if {$chosen eq ""} {
        break
      }
      set slack 1e9
      foreach pin [dict get $port_gates $chosen] {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set value [get_property $output slack_max]
          if {$value ne "" && $value < $slack} {
            set slack $value
          }
        }
      }
      set delay [lindex $hop_cells end]
      if {$slack < $delay + 10} {
        puts [format "port registers: %s %.1f ps ahead of the mean at SS, %.1f ps of setup slack from them, no cell" \
          [$chosen getName] $lead $slack]
        dict unset port_gates $chosen
        continue
      }
      lassign [$chosen getLocation] x y
      set units [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_pins [$chosen getName]/CLK]] \
        -load_pins [get_pins [$chosen getName]/CLK] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name port_pad_$port_pads -net_name port_pad_${port_pads}_net
      puts [format "port registers: port_pad_%d for BUFx2_ASAP7_75t_L at %s, %.1f ps ahead of the mean at SS, %.1f ps of\
        setup slack from its %d registers" $port_pads [$chosen getName] $lead $slack [llength [dict get $port_gates $chosen]]]
      incr port_pads
    }
    if {$hop_pads + $port_pads == $pads_before} {
      break
    }
  }
  set values [hops]
  set spread_slow [port_spread slow {} 0]
  set spread_fast [port_spread fast {} 0]
  puts [format "neighbour hops: %d delay cells at end registers' gates and %d at port registers' gates; port registers\
    within %.1f ps (SS) and %.1f ps (FF) of the mean" $hop_pads $port_pads $spread_slow $spread_fast]
  foreach channel $hop_channels value $values {
    puts [format "neighbour hops: %s %+.1f ps at FF (limit %d)" [lindex $channel 0] $value $hop_limit]
  }
  # The port budgets count from the register nearest the registers' mean, which the SDC
  # picks when it is read: it is read again on the moved registers, and the extracted wires
  # after it, as above. This comes before any repair, so that the extracted wires are stale
  # only on the nets that feed the new cells, which stand where the gates' clock pins were.
  if {$hop_pads + $port_pads} {
    read_sdc constraints/mtr_$level.sdc
    set_propagated_clock [all_clocks]
    read_extracted $build/5_3_eco_before.spef
  }
}

# CLOCK SLEW
# Sign-off holds every clock pin to 60 ps at the typical corner. Without it loaded,
# the slow corner judges, which is stricter. The clock-tree stage aims every clock pin
# under 50 ps at TT on global routes, and this stage buffers only pins over the limit.
set clock_slew_limit 60
set clock_slew_target 50
set clock_scene [sta::find_scene [expr {"typical" in $corners ? "typical" : "slow"}]]
proc clock_slew {pin} {
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $::clock_scene] max 0 3])}]
    }
  }
  return $worst
}

# Register and SRAM clock pins over the limit. A bank's write clock has no clock-to-output
# arc, so it is not among the register clock pins.
proc slow_clock_pins {{limit ""}} {
  if {$limit eq ""} {
    set limit $::clock_slew_limit
  }
  set clock_pins [all_registers -clock_pins]
  set memories [get_cells -hierarchical -filter "is_memory"]
  if {[llength $memories]} {
    foreach pin [get_pins -of_objects $memories -filter "is_clock"] {
      if {$pin ni $clock_pins} {
        lappend clock_pins $pin
      }
    }
  }
  set pins {}
  foreach pin $clock_pins {
    if {[clock_slew $pin] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_violators {stage} {
  puts "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
    capacitance violators, [llength [slow_clock_pins]] clock pins over $::clock_slew_limit ps,\
    [llength [slow_clock_pins $::clock_slew_target]] over $::clock_slew_target ps"
  report_check_types -max_slew -max_capacitance -violators
}

report_stage 5_3_eco_before
report_violators 5_3_eco_before
foreach pin [slow_clock_pins $clock_slew_target] {
  puts "clock slew: [format %.1f [clock_slew $pin]] ps at [get_full_name $pin]"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set clock_nets_before [clock_net_pins $clock_ports]

# SLEW AND CAPACITANCE
# scan_en is free, as at global route, so that its tree is repaired too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
check_clock_nets $clock_nets_before $clock_ports

# CLOCK PINS OVER THE LIMIT
# A pin over the sign-off limit, which the clock-tree stage aims to leave none of, takes a
# buffer with the slow pins of its leaf within 25 um, at their centre, and is listed. On the
# global routes of the release 1.1 tree two readout skid pins read 80 ps at TT. These are the
# only clock nets that the ECO may change. The buffers go in after the slew repair, since
# insert_buffer stopped on a segmentation fault in the detailed placer as the session's
# first placement command.
set clock_buffer_cell BUFx12_ASAP7_75t_$primary_vt
proc pin_place {pin} {
  lmap metres [sta::pin_location $pin] {expr {$metres * 1e6}}
}
set clock_buffers 0
set sinks_by_net {}
set net_objects {}
foreach pin [slow_clock_pins] {
  set net [get_nets -of_objects $pin]
  dict lappend sinks_by_net [get_full_name $net] $pin
  dict set net_objects [get_full_name $net] $net
}
dict for {net sinks} $sinks_by_net {
  while {[llength $sinks]} {
    lassign [pin_place [lindex $sinks 0]] seed_x seed_y
    set group {}
    set others {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $sinks {
      lassign [pin_place $pin] x y
      if {abs($x - $seed_x) <= 25 && abs($y - $seed_y) <= 25} {
        lappend group $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend others $pin
      }
    }
    set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell $clock_buffer_cell -net [dict get $net_objects $net] -load_pins $group -location $center \
      -buffer_name clock_slew_$clock_buffers -net_name clock_slew_${clock_buffers}_net
    puts "clock slew: buffer clock_slew_$clock_buffers for [llength $group] pins of $net over $clock_slew_limit ps"
    incr clock_buffers
    set sinks $others
  }
}
puts "clock slew: $clock_buffers buffers on [dict size $sinks_by_net] nets over $clock_slew_limit ps"

set clock_nets_before [clock_net_pins $clock_ports]

# HOLD AND SETUP
# The tile's repairs with 5 ps of margin held at sign-off (run 023: hold +5.0 ps at FF,
# setup +8.7 ps at SS). The top lost more between this estimate and sign-off: after a
# hold repair to +5.0 ps at FF and a setup repair to +5.2 ps at SS, run 023's sign-off
# read hold -4.8 ps at FF (two readout skid scan links) and setup -0.3 ps at SS (an
# ingest skid input), so the top repairs with 15 ps of hold and 10 ps of setup margin.
if {$level eq "top"} {
  set hold_margin 15
  set setup_margin 10
} else {
  set hold_margin 5
  set setup_margin 5
}
repair_hold $hold_margin
# The setup repair and the second slew repair leave the cells on clock nets as they are
# (see CLOCK SINKS below).
set clock_cells {}
dict for {net pins} $clock_nets_before {
  foreach entry $pins {
    set space [string last " " $entry]
    set inst [$block findInst [file dirname [string range $entry 0 [expr {$space - 1}]]]]
    if {$inst ne "NULL"} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
set clock_cell_list [dict values $clock_cells]
foreach inst $clock_cell_list {
  $inst setDoNotTouch 1
}
repair_timing -setup -repair_tns 100 -max_passes 50 -setup_margin $setup_margin

# SLEW ON THE CHANGED NETS
# The slew repair above judged every net on its routed wires. The nets that the hold and
# setup repairs then changed are judged only on their new global routes, and their detailed
# routes can come out slower: in run 042 the hold repair put a buffer beside
# u_readout/last_south, whose net to two loads 157 um east then read 368.7 ps at SS against
# 320 at sign-off. Those nets are repaired again with 25% of margin in place of 15%, and
# every other net is left as it is. The cells on clock nets stay as they are here too.
set kept_nets {}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  } else {
    incr changed_nets
  }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
foreach net $kept_nets {
  $net setDoNotTouch 0
}
puts "slew on the changed nets: $changed_nets nets repaired again with 25% of margin"
foreach inst $clock_cell_list {
  $inst setDoNotTouch 0
}
puts "clock sinks: [llength $clock_cell_list] cells on clock nets kept out of the setup and second slew repairs"

# CLOCK SINKS
# A resized register moves its clock pin and changes its clock net (run 042: the setup
# repair took one chain master register on clock_pad_85_net from SDFHx1 to SDFHx2). The
# setup repair therefore leaves the cells on clock nets alone, and any cell on a clock net
# that has another master all the same goes back to its master from before the repairs, so
# that the tree stays as it was built.
set restored 0
dict for {net pins} $clock_nets_before {
  foreach entry $pins {
    # Names hold backslashes, so the entry is split at its last space, not read as a list.
    set space [string last " " $entry]
    set pin [string range $entry 0 [expr {$space - 1}]]
    set master [string range $entry [expr {$space + 1}] end]
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      puts "clock sinks: $name back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
}
puts "clock sinks: $restored cells back to their masters"

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CLOCK NETS
check_clock_nets $clock_nets_before $clock_ports
puts "clock nets: [dict size $clock_nets_before] as before the repairs"

# NETS TO ROUTE AGAIN
# Only nets whose pins or wires changed lose their wires. Every other net keeps its
# wires and its guides.
set rerouted {}
set broken 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    if {[dict get $wires_before $name] == [wire_entries $net]} {
      continue
    }
    incr broken
    puts "eco: $name has its pins as before and [wire_entries $net] of its\
      [dict get $wires_before $name] wire entries"
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
set resized 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, [llength $rerouted] nets to route again,\
  $broken of them with their pins as before and their wires changed"
# No pin_access ahead of the incremental global route: with it, the route took the
# wires off every net, and the detailed route then routed the whole tile again (run 019).
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

# DATABASES FOR THE ROUTE
# The router runs in a session of its own. In this one, after the repairs, it stopped
# on an unchanged flop's scan enable pin with no access point (DRT-1231, run 021's tile),
# with and without a fresh pin access, and a second full route here then left 277
# markers, 133 of them shorts to the supply. 5_3_eco_repair.odb keeps every wire that
# the repairs left alone, and 5_3_eco_bare.odb has no signal wire, for a full route on
# the guides if the first one stops.
write_db $build/5_3_eco_repair.odb
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $build/5_3_eco_bare.odb
