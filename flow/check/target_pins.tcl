source flow/check/target_layout.tcl

set database build/mtr_top/6_final.odb
if {[info exists ::env(CHECK_TOP_DB)]} {
  set database $::env(CHECK_TOP_DB)
}
set block [open_block "top database" $database]
if {$block eq "NULL"} {
  finish
}

set problem [find_channels $block]
if {$problem ne ""} {
  result channels 0 $problem
  finish
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        return [$box getTechLayer]
      }
    }
  }
  return NULL
}

proc tile_pins {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp $pattern $name]} {
      dict set pins $name $iterm
    }
  }
  return $pins
}

# Farthest reach of a net's routing inside a channel from a pin's centre, along the
# channel's edge, less half a wire: 0 for a straight wire on the pin's track, one
# pitch for a wire on the next track. Empty where no routing enters the channel.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_offset {net channel centre half_width} {
  global path_iterator wire_path path_shape
  lassign $channel name x0 y0 x1 y1 axis
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set offset {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set box [$path_shape cget -shape]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      if {$axis eq "x"} {
        set reach [expr {max($centre - [$box yMin], [$box yMax] - $centre) - $half_width}]
      } else {
        set reach [expr {max($centre - [$box xMin], [$box xMax] - $centre) - $half_width}]
      }
      set offset [expr {$offset eq "" ? $reach : max($offset, $reach)}]
    }
  }
  return $offset
}

# ROUTING
# Wires across the channels exist only after routing. On a placed database the pins
# are still judged, and this item fails.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
result routing $routed [expr {$routed ? "signal nets are routed, wires across channels are judged" \
  : "no routed signal net in $database, so wires across channels and bank ports cannot be judged"}]

# CHAIN AND RING ACROSS THE TILE CHANNELS
# The chain and ring run east along the north row and west along the south row. Each
# output of a tile meets the same input of its successor across one channel, within
# one track of the pin's layer.
foreach from {0 1 2 4 5 6} {
  set source [dict get $tiles $from]
  set sink [dict get $tiles [expr {$from + 1}]]
  set outputs [tile_pins $source {^(chain|ring)_out_}]
  set inputs [tile_pins $sink {^(chain|ring)_in_}]
  if {$from < 4} {
    set channel [lsearch -inline -index 0 $channels "[$source getName] to [$sink getName]"]
  } else {
    set channel [lsearch -inline -index 0 $channels "[$sink getName] to [$source getName]"]
  }
  foreach kind {chain ring} {
    set pairs 0
    set worst 0
    set worst_pin {}
    set track {}
    set faults {}
    set wire_worst 0
    set wire_faults {}
    dict for {name iterm} $outputs {
      if {![string match ${kind}_* $name]} {
        continue
      }
      regsub {_out_} $name {_in_} partner
      if {![dict exists $inputs $partner]} {
        lappend faults "u_tile[expr {$from + 1}] has no $partner"
        continue
      }
      set other [dict get $inputs $partner]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$other getNet] ne $net} {
        lappend faults "$name is not wired to $partner"
        continue
      }
      incr pairs
      lassign [pin_centre $iterm] x0 y0
      lassign [pin_centre $other] x1 y1
      set layer [pin_layer $iterm]
      set pitch [$layer getPitch]
      set track "[$layer getName], [um $pitch] um"
      set offset [expr {abs($y1 - $y0)}]
      if {$worst_pin eq "" || $offset > $worst} {
        set worst $offset
        set worst_pin $name
      }
      if {$offset > $pitch} {
        lappend faults "$name [um $y0] against [um $y1] um"
      }
      if {!$routed || ![llength $channel]} {
        continue
      }
      set reach [wire_offset $net $channel [expr {($y0 + $y1) / 2.0}] [expr {[$layer getWidth] / 2.0}]]
      if {$reach eq ""} {
        lappend wire_faults "$name has no wire across the channel"
        continue
      }
      set wire_worst [expr {max($wire_worst, $reach)}]
      if {$reach > $pitch} {
        lappend wire_faults "$name wire [um $reach] um off its pins"
      }
    }
    set item "$kind [$source getName]>[$sink getName]"
    if {![llength $channel]} {
      lappend faults "the tiles do not face each other across a channel"
    }
    result $item [expr {$pairs && ![llength $faults]}] \
      "$pairs pin pairs, worst offset [um $worst] um at $worst_pin (one track: $track)[expr {[llength $faults] ? "; [llength $faults] off: [join [lrange $faults 0 2] {; }]" : ""}]"
    if {$routed} {
      result "$item wires" [expr {$pairs && ![llength $wire_faults]}] \
        "worst wire [um $wire_worst] um off its pins in the channel (one track: $track)[expr {[llength $wire_faults] ? "; [llength $wire_faults] off: [join [lrange $wire_faults 0 2] {; }]" : ""}]"
    }
  }
}

# ENDS OF THE CHAIN
# Tile 0's inputs and tile 7's outputs meet the west end's logic, tile 3's outputs
# and tile 4's inputs the east turn's flops. None of these has a partner pin, so
# only the absence of one is checked.
set ends 0
set faults {}
foreach {index pattern} {0 {^(chain|ring)_in_} 7 {^(chain|ring)_out_} 3 {^(chain|ring)_out_} 4 {^(chain|ring)_in_}} {
  dict for {name iterm} [tile_pins [dict get $tiles $index] $pattern] {
    incr ends
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "u_tile$index/$name unconnected"
      continue
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [[[$other getInst] getMaster] isBlock]} {
        lappend faults "u_tile$index/$name meets [plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
      }
    }
  }
}
result "chain ends" [expr {$ends && ![llength $faults]}] \
  "$ends pins of u_tile0, u_tile3, u_tile4 and u_tile7 meet the west end and east turn logic, [llength $faults] meet a macro or nothing[expr {[llength $faults] ? ": [join [lrange $faults 0 2] {; }]" : ""}]"

# BANK PORTS ACROSS THE BAND CHANNELS
# The banks stand unrotated with their pins on their sides, so no macro pin faces a
# tile's bank port. The port's partner across the channel is the top's wire, which
# must cross straight, within one track of the pin's layer along the edge.
if {$routed} {
  set south_channel [lsearch -inline -index 0 $channels "south row to band"]
  set north_channel [lsearch -inline -index 0 $channels "band to north row"]
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $tiles $index]
    if {$index < 4} {
      set channel $north_channel
    } else {
      set channel $south_channel
    }
    set ports 0
    set worst 0
    set worst_pin {}
    set track {}
    set faults {}
    dict for {name iterm} [tile_pins $inst {^bank_(raddr|waddr|ren|wen|wdata|rdata)\[}] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$name unconnected"
        continue
      }
      incr ports
      set layer [pin_layer $iterm]
      set track "[$layer getName], [um [$layer getPitch]] um"
      set reach [wire_offset $net $channel [lindex [pin_centre $iterm] 0] [expr {[$layer getWidth] / 2.0}]]
      if {$reach eq ""} {
        lappend faults "$name has no wire across the channel"
        continue
      }
      if {$worst_pin eq "" || $reach > $worst} {
        set worst $reach
        set worst_pin $name
      }
      if {$reach > [$layer getPitch]} {
        lappend faults "$name wire [um $reach] um off"
      }
    }
    result "bank ports [$inst getName]" [expr {$ports && ![llength $faults]}] \
      "$ports ports, worst wire [um $worst] um off its pin along the edge at $worst_pin (one track: $track)[expr {[llength $faults] ? "; [llength $faults] off: [join [lrange $faults 0 2] {; }]" : ""}]"
  }
}

finish
