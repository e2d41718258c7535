source flow/check/target_layout.tcl

set database build/mtr_top/5_1_grt.odb
if {[info exists ::env(BAND_DB)]} {
  set database $::env(BAND_DB)
}
set block [open_block "top database" $database]
if {$block eq "NULL"} {
  exit 1
}
set tech [[$block getDataBase] getTech]
set problem [find_channels $block]
if {$problem ne ""} {
  puts "band tracks: $problem"
  exit 1
}

# BAND REGIONS, SOUTH TO NORTH
set south [lsearch -inline -index 0 $channels "south row to band"]
set north [lsearch -inline -index 0 $channels "band to north row"]
lassign $south name band_west south_top band_east band_bottom
lassign $north name band_west band_top band_east north_bottom
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend bank_boxes [$inst getBBox]
  }
}
set bank_low [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]
set bank_high [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]
set regions [list \
  "south channel" $south_top $band_bottom \
  "south strip" $band_bottom $bank_low \
  "banks" $bank_low $bank_high \
  "north strip" $bank_high $band_top \
  "north channel" $band_top $north_bottom]
puts [format "regions (um): south channel %s-%s, south strip %s-%s, banks %s-%s, north strip %s-%s, north channel %s-%s" \
  [um $south_top] [um $band_bottom] [um $band_bottom] [um $bank_low] [um $bank_low] [um $bank_high] \
  [um $bank_high] [um $band_top] [um $band_top] [um $north_bottom]]

# CUTS
# Each column boundary (the middle of the channel between tiles, and the band's west
# and east ends) and the middle of every bank, where the banks leave M6 alone free.
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap index {0 1 2 3} {dict get $tiles $index}]]
set cuts [list "west end" [expr {$band_west - 2000}]]
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  lappend cuts "[$west getName]|[$east getName]" [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
lappend cuts "east end" [expr {$band_east + 2000}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    regexp {g_tile\[(\d)\]\.g_bank\[(\d)\]} [plain [$inst getName]] -> tile bank
    lappend cuts "bank $tile.$bank" [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# TRACKS
# A track of a horizontal layer is free at x when no supply wire, obstruction or
# macro obstruction comes within a spacing of a wire on it. Global routing then
# keeps 75% of them (its layer adjustment of 0.25).
set horizontal {M2 M4 M6}
set blockers {}
foreach layer $horizontal {
  dict set blockers $layer {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $horizontal && [$sbox yMax] > $south_top && [$sbox yMin] < $north_bottom} {
        dict lappend blockers $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $horizontal} {
    dict lappend blockers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $bank_boxes {
  foreach layer {M2 M4} {
    dict lappend blockers $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_tracks {layer x y0 y1} {
  global block tech blockers
  set tech_layer [$tech findLayer $layer]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getPitch] - [$tech_layer getWidth]}]
  set free 0
  set near {}
  foreach box [dict get $blockers $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x && $bx1 >= $x && $by1 > $y0 - 1000 && $by0 < $y1 + 1000} {
      lappend near [list $by0 $by1]
    }
  }
  foreach y [[$block findTrackGrid $tech_layer] getGridY] {
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    set blocked 0
    foreach span $near {
      if {$y > [lindex $span 0] - $reach && $y < [lindex $span 1] + $reach} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  return $free
}

# NET CLASSES
# By what a net touches, else by the unit that drives it, followed back through
# buffers and inverters.
proc origin_unit {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return port
      }
      return undriven
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    if {[regexp {^(u_\w+)/} $name -> unit]} {
      return $unit
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $name
    }
    set net [$input getNet]
  }
  return deep
}

proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      return "clock trunk"
    }
    return "clock"
  }
  set class {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "mtr_tile"} {
      if {[regexp {^bank_(raddr|waddr|ren|wen|wdata|rdata)} $pin]} {
        return "bank port"
      }
      if {[regexp {^scan} $pin]} {
        return "scan"
      }
      if {[regexp {^(rst_n|bank_done|bank_grant|tile_id)} $pin]} {
        set class "tile control"
      }
    } elseif {$pin in {SI SE}} {
      set class scan
    } elseif {$master eq "fakeregfile_64x64" && $class eq ""} {
      set class "bank pin"
    }
  }
  if {$class ne ""} {
    return $class
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan* [$bterm getName]]} {
      return scan
    }
  }
  set unit [origin_unit $net]
  if {[regexp {^u_(readout|bank_band|east_turn)$} $unit]} {
    return [string range $unit 2 end]
  }
  if {[regexp {^u_(ingest|chain_master|ring_master|cluster_buffer)$} $unit]} {
    return "west end"
  }
  return other
}

# GUIDES
set classes {}
set summary {}
set crossings {}
set channel_runs {}
set guide_width {}
set bank_reach {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  set class [net_class $net]
  dict incr classes $class
  set weight [expr {[$net getNonDefaultRule] ne "NULL" ? 2 : 1}]
  set port_x {}
  if {$class eq "bank port"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "mtr_tile"} {
        set box [$iterm getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set farthest 0
  foreach guide $guides {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni $horizontal} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$y1 - $y0 > 0} {
      dict incr guide_width [expr {$y1 - $y0}]
    }
    set centre [expr {($y0 + $y1) / 2}]
    foreach {region low high} $regions {
      if {$centre < $low || $centre >= $high} {
        continue
      }
      foreach {cut x} $cuts {
        if {$x0 < $x && $x1 > $x} {
          dict incr crossings "$cut|$region|$layer|$class" $weight
        }
      }
      if {[string match "*channel" $region] && $x1 > $band_west && $x0 < $band_east} {
        dict incr channel_runs "$region|$class" [expr {$x1 - $x0}]
        if {$port_x ne ""} {
          set farthest [expr {max($farthest, abs($x0 - $port_x), abs($x1 - $port_x))}]
        }
      }
    }
  }
  if {$port_x ne ""} {
    dict set bank_reach [$net getName] $farthest
  }
}

# REPORT
set gcell [lindex [lsort -integer -decreasing -stride 2 -index 1 $guide_width] 0]
puts "guide height (gcell): [um $gcell] um"
puts "nets by class: $classes"
set class_names [lsort [dict keys $classes]]
puts ""
puts "EAST-WEST CROSSINGS: free tracks (after 0.25 adjustment) and guide crossings by class, weighted 2 for double-spaced clock nets"
foreach {cut x} $cuts {
  puts "cut $cut at x = [um $x] um"
  foreach {region low high} $regions {
    if {$high <= $low} {
      continue
    }
    foreach layer $horizontal {
      set free [free_tracks $layer $x $low $high]
      set usable [expr {int($free * 0.75)}]
      set total 0
      set parts {}
      foreach class $class_names {
        if {[dict exists $crossings "$cut|$region|$layer|$class"]} {
          set count [dict get $crossings "$cut|$region|$layer|$class"]
          incr total $count
          lappend parts "$class $count"
        }
      }
      puts [format "  %-14s %s  free %4d  usable %4d  used %4d  %s" $region $layer $free $usable $total [join $parts ", "]]
      set side [expr {[string match "*channel" $region] ? "channels" : "band"}]
      dict incr summary "$cut|$side|usable" $usable
      dict incr summary "$cut|$side|used" $total
    }
  }
}

puts ""
puts "SUMMARY: horizontal tracks at each cut, usable against used, in the band (strips and banks) and in the two band channels, and crossings by class over both"
foreach {cut x} $cuts {
  set parts {}
  foreach class $class_names {
    set count 0
    foreach {region low high} $regions {
      foreach layer $horizontal {
        if {[dict exists $crossings "$cut|$region|$layer|$class"]} {
          incr count [dict get $crossings "$cut|$region|$layer|$class"]
        }
      }
    }
    if {$count} {
      lappend parts "$class $count"
    }
  }
  puts [format "  %-16s band %4d/%4d  channels %4d/%4d  %s" $cut [dict get $summary "$cut|band|used"] \
    [dict get $summary "$cut|band|usable"] [dict get $summary "$cut|channels|used"] \
    [dict get $summary "$cut|channels|usable"] [join $parts ", "]]
}

puts ""
puts "HORIZONTAL GUIDES IN THE BAND CHANNELS (um, along the tile rows)"
foreach key [lsort [dict keys $channel_runs]] {
  puts [format "  %-40s %10.1f" $key [expr {[dict get $channel_runs $key] / 1000.0}]]
}

set over_10 0
set over_50 0
set worst 0
set worst_net {}
dict for {name reach} $bank_reach {
  if {$reach > 10000} {
    incr over_10
  }
  if {$reach > 50000} {
    incr over_50
  }
  if {$reach > $worst} {
    set worst $reach
    set worst_net $name
  }
}
puts ""
puts "bank-port nets: [dict size $bank_reach], farthest horizontal guide in a band channel over 10 um: $over_10, over 50 um: $over_50, worst [um $worst] um at [plain $worst_net]"
