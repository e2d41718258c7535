# WIRE SIGNATURES
# The number of entries of a wire and a weighted sum of its shapes' corners
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_signature {wire} {
  global path_iterator wire_path path_shape
  set sum 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set box [$path_shape cget -shape]
      set sum [expr {$sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
    }
  }
  return "[$wire count] $sum"
}

# A copy and the signature of the wire of every routed signal net that is not listed
proc keep_wires {skipped} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skipped [$net getName]]} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set kept $net [list $copy [wire_signature [$net getWire]]]
  }
  if {![dict size $kept]} {
    error "no routed signal net keeps a wire, so none can be checked"
  }
  return $kept
}

# Nets whose wires changed get their copies back; the names are returned.
proc restore_wires {kept} {
  set restored {}
  dict for {net record} $kept {
    lassign $record copy signature
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_signature $wire] eq $signature} {
      odb::dbWire_destroy $copy
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
    lappend restored [$net getName]
  }
  return $restored
}

# Every kept net has the wire it came with.
proc check_wires {kept} {
  set changed {}
  dict for {net record} $kept {
    lassign $record copy signature
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    error "[llength $changed] nets left alone by the repairs do not have their wires as routed:\
      [lrange $changed 0 9]"
  }
  puts "wires: [dict size $kept] nets left alone keep their wires as routed"
}
