set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "RESULT FAIL"
    exit 1
  }
  puts "RESULT PASS"
  exit 0
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Each database in a session of its own, so that two levels can be read side by side
proc open_block {item path} {
  if {![file isfile $path]} {
    result $item 0 "database missing: $path"
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result $item 0 "no design in $path"
    return NULL
  }
  return [$chip getBlock]
}

# Standard cells other than taps and fill
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_tap {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP"}]
}

# TILES AND CHANNELS
# Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, each taken west to
# east by position. A channel lies between neighbouring tiles of a row, and between
# each tile row and the band. The band
# reaches from the banks out to its outermost standard-cell row, which on the south
# side is the readout strip. Each channel is {name x0 y0 x1 y1 axis}, where axis is
# the direction across it.
proc find_channels {block} {
  global tiles channels
  set tiles {}
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mtr_tile" && [regexp {^u_tile(\d)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  if {[lsort [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    return "tiles found: [lsort [dict keys $tiles]], not u_tile0 to u_tile7"
  }

  set rows {}
  foreach indices {{7 6 5 4} {0 1 2 3}} {
    set row [lmap index $indices {dict get $tiles $index}]
    lappend rows [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  }
  foreach row $rows {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set a [$west getBBox]
      set b [$east getBBox]
      lappend channels [list "[$west getName] to [$east getName]" [$a xMax] \
        [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}] x]
    }
  }

  set boxes [lmap inst [concat {*}$rows] {$inst getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set south_top [tcl::mathfunc::max {*}[lmap box [lrange $boxes 0 3] {$box yMax}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box [lrange $boxes 4 7] {$box yMin}]]
  if {$north_bottom <= $south_top} {
    return "the north row does not stand above the south row"
  }

  # band
  set band_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "mtr_tile"} {
      lappend band_boxes [$inst getBBox]
    }
  }
  foreach row [$block getRows] {
    lappend band_boxes [$row getBBox]
  }
  set band_bottom {}
  set band_top {}
  foreach box $band_boxes {
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom && [$box xMax] > $left && [$box xMin] < $right} {
      set band_bottom [expr {$band_bottom eq "" ? [$box yMin] : min($band_bottom, [$box yMin])}]
      set band_top [expr {$band_top eq "" ? [$box yMax] : max($band_top, [$box yMax])}]
    }
  }
  if {$band_bottom eq ""} {
    return "no bank or row between the tile rows"
  }
  lappend channels [list "south row to band" $left $south_top $right $band_bottom y]
  lappend channels [list "band to north row" $left $band_top $right $north_bottom y]
  return ""
}
