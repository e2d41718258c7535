# CLOCK LEAVES
# Late arrivals, which are the slow corner's in a session with both corners
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The latest arrival on each leaf net, by the net's name
proc leaf_arrivals {pins} {
  set leaves {}
  foreach pin $pins {
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $leaves $net] || $arrival > [dict get $leaves $net]} {
      dict set leaves $net $arrival
    }
  }
  return $leaves
}

# A leaf later than the limit takes its buffer's input one level up the tree, which
# skips a buffer and the wire to it. Where that makes the leaf or the latest leaf later,
# as the extra load on the upper net can, the leaf goes back.
proc raise_late_leaves {pins limit} {
  set block [ord::get_db_block]
  set raised 0
  dict for {name arrival} [leaf_arrivals $pins] {
    if {$arrival < $limit} {
      continue
    }
    set input [[[[$block findNet $name] getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set leaf_pins {}
    foreach pin $pins {
      if {[[[sta::sta_to_db_pin $pin] getNet] getName] eq $name} {
        lappend leaf_pins $pin
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values [leaf_arrivals $pins]]]
    set old_net [$input getNet]
    $input disconnect
    $input connect [[[$parent getInst] findITerm A] getNet]
    estimate_parasitics -placement
    if {[dict get [leaf_arrivals $leaf_pins] $name] >= $arrival
        || [tcl::mathfunc::max {*}[dict values [leaf_arrivals $pins]]] > $latest} {
      $input disconnect
      $input connect $old_net
      estimate_parasitics -placement
      continue
    }
    incr raised
  }
  return $raised
}
