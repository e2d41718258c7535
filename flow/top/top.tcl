# MACRO VIEWS
# The tile's views come from the tile flow, the SRAMs' from the kit. The kit's
# SRAM Liberty files are typical only.
proc read_top_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $::env(TILE_LEF)
}

# The tile's view of each corner lies beside TILE_LIB, the slow one.
proc read_top_libs {} {
  global lib_dir
  foreach corner $::corners {
    read_corner_liberty $corner $lib_dir/fakeram_256x128.lib
    read_corner_liberty $corner $lib_dir/fakeregfile_64x64.lib
    read_corner_liberty $corner [string map [list _slow.lib _$corner.lib] $::env(TILE_LIB)]
  }
}

# Parasitics and routing layers
# The top routes on M2 to M7. Clock nets run on M5 and above, as in the tile.
proc top_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M5-M7
}

# Grid rounding in database units
proc snap_up {value grid {offset 0}} {
  return [expr {$offset + int(ceil(double($value - $offset) / $grid)) * $grid}]
}

proc snap_down {value grid {offset 0}} {
  return [expr {$offset + int(floor(double($value - $offset) / $grid)) * $grid}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# Instances of one master, keyed by the indices that a pattern takes from their names
# (without the escapes that the database keeps before brackets)
proc instances_by_index {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set indices [lrange [regexp -inline -- $pattern $name] 1 end]
    if {![llength $indices]} {
      error "no index in [$inst getName] for $pattern"
    }
    dict set found [join $indices ,] $inst
  }
  return $found
}
