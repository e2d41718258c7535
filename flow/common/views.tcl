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
