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

# Every kept net still has a wire; the names of those whose wire the router moved are
# returned, and the copies freed.
proc check_kept_wires {kept} {
  set moved {}
  set lost {}
  dict for {net record} $kept {
    lassign $record copy signature
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lost [$net getName]
    } elseif {[wire_signature $wire] ne $signature} {
      lappend moved [$net getName]
    }
    odb::dbWire_destroy $copy
  }
  if {[llength $lost]} {
    error "[llength $lost] nets left alone by the repairs lost their wires: [lrange $lost 0 9]"
  }
  return $moved
}
