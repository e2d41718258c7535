source flow/common/load.tcl
set corner [lindex $corners 0]
read_db $build/6_final.odb
read_spef $build/6_final.spef

# CONSTRAINTS
# The views come from the level's constraints without set_driving_cell, because
# write_timing_model adds the clock port's driver to every arc.
set source [open constraints/mtr_$level.sdc]
set lines [split [read $source] "\n"]
close $source
set sdc [open $build/mtr_${level}_views.sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $sdc
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $build/mtr_${level}_views.sdc
set_propagated_clock [all_clocks]

# VIEWS
# One corner a session: with several loaded, the fast view takes the slow corner's
# clock to output.
write_timing_model -library_name mtr_${level}_$corner $build/mtr_${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/mtr_$level.lef
}

# BANK CLOCKS
# For each bank, the earliest clock arrival behind the tile's clk pin of the registers
# that drive its address, enables and write data, which the top's clock tree aims the
# bank's clock at, and the range of all registers' arrivals, measured the same way.
if {$level eq "tile"} {
  set widths {bank_raddr 6 bank_ren 1 bank_waddr 6 bank_wen 1 bank_wdata 56}
  set feeds {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set earliest {}
    dict for {bus width} $widths {
      for {set bit [expr {$bank * $width}]} {$bit < ($bank + 1) * $width} {incr bit} {
        foreach delay {min max} {
          foreach path [find_timing_paths -to [get_ports "$bus\[$bit\]"] -path_delay $delay] {
            set start [get_cells -of_objects [get_property $path startpoint]]
            foreach pin [get_pins -of_objects $start -filter is_clock] {
              set arrival [get_property $pin arrival_max_rise]
              set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
            }
          }
        }
      }
    }
    if {$earliest eq ""} {
      error "views: no register drives bank $bank"
    }
    lappend feeds [format %.1f $earliest]
  }
  set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
  set registers [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set file [open $build/mtr_tile_${corner}_bank_clocks.tcl w]
  puts $file "set tile_bank_clocks {$feeds}"
  puts $file "set tile_register_clocks {$registers}"
  close $file
  puts "bank clocks at $corner: $feeds, all registers $registers"
}

# EARLIEST CLOCK TO OUTPUT AT FF
# write_timing_model gives each output one clock-to-output table, from the latest
# arrival at the port with this level's derates: the late-derated clock tree and data
# path through the slowest register that reaches it. The level above times the view's
# arcs with its own derates, and hold at FF there needs the earliest arrival. So in the
# fast view each output's rise and fall tables are moved by the earliest arrival at the
# port without the global early derates (which the level above then applies, as it does
# to the cells inside in flat timing) minus the latest arrival as written, both read at
# the constraints' 10 fF load. Per-cell derates stay. The tables' slope over load stays the latest path's. Setup at
# FF through this view reads the outputs early by the same amount; setup binds at SS,
# whose view keeps the latest arrivals. This runs last, since it takes the early derates off.
proc port_arrival {port delay transition} {
  set path [lindex [find_timing_paths -${transition}_to $port -path_delay $delay] 0]
  if {$path eq ""} {
    return ""
  }
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  if {[string first / $start] < 0} {
    error "views: the $delay path to [get_full_name $port] starts at the port $start, not at a register"
  }
  return [get_property [lindex $points end] arrival]
}

if {$corner eq "fast"} {
  set shifts {}
  set timed 0
  set largest 0.0
  set outputs [get_ports -filter "direction == output"]
  set latest {}
  foreach port $outputs {
    foreach transition {rise fall} {
      dict set latest [get_full_name $port] $transition [port_arrival $port max $transition]
    }
  }
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set late [dict get $latest $name $transition]
      set early [port_arrival $port min $transition]
      if {$late eq "" && $early eq ""} {
        continue
      }
      if {$late eq "" || $early eq ""} {
        error "views: $name has a $transition arrival only for one of setup and hold"
      }
      set shift [expr {min(0.0, $early - $late)}]
      dict set shifts $name $transition $shift
      incr timed
      set largest [expr {min($largest, $shift)}]
    }
  }
  set file $build/mtr_${level}_$corner.lib
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set pin ""
  set edge 0
  set table ""
  set moved 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge 0
      set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set edge 0
      set table ""
    } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
      set edge 1
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*[a-z_]+\(} $line] && ![regexp {^\s*(index_1|values)\(} $line]} {
      set table ""
    } elseif {$edge && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      if {![dict exists $shifts $pin $table]} {
        error "views: $pin has a clock-to-output table but no timed path"
      }
      set shift [dict get $shifts $pin $table]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $values ,]$tail"
      incr moved
      set table ""
    }
    lappend output $line
  }
  if {$moved == 0 || $moved != $timed} {
    error "views: $moved clock-to-output tables moved for $timed timed output transitions"
  }
  set sink [open $file w]
  puts -nonewline $sink [join $output "\n"]
  close $sink
  puts [format "views: %d clock-to-output tables of %d outputs moved to the earliest arrival without derates, by up to %.1f ps" \
    $moved [dict size $shifts] [expr {-$largest}]]
}
