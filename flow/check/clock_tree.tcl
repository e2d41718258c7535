if {[catch {
  set propagated 1
  source [file join [file dirname [info script]] flat_timing_design.tcl]

  # Arrival of each clock's rising edge at a pin, midway between early and late, so that
  # the 5% derate counts in the timing checks and not in the clock figures: {clock ps}
  proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
            continue
          }
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
          if {[dict exists $times $clock $side]} {
            set time [tcl::mathfunc::$side $time [dict get $times $clock $side]]
          }
          dict set times $clock $side $time
        }
        $paths finish
      }
    }
    set found {}
    dict for {clock sides} $times {
      if {[dict size $sides] == 2} {
        dict set found $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2 * 1e12}]
      }
    }
    return $found
  }

  # Arrivals of the pins that have one, and how many have none
  proc measured {pins} {
    set times {}
    set missing 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $::arrival $name]} {
        lappend times [dict get $::arrival $name]
      } else {
        incr missing
      }
    }
    return [list $times $missing]
  }

  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  proc figure {value} {
    return [format %.1f $value]
  }

  # SINKS
  # Register clock pins, the tiles' included, and every clock pin of the SRAMs. A bank's
  # write clock has no clock-to-output arc, so it is not among the register clock pins.
  set sinks {}
  foreach pin [dict values $register_clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "is_clock"] {
    dict set sinks [get_full_name $pin] $pin
  }

  # The search runs once for the worst slack; the path iterator reads what it left.
  worst_slack -max
  set arrival {}
  set by_clock {}
  set unclocked {}
  dict for {name pin} $sinks {
    set found [arrivals $pin]
    if {![dict size $found]} {
      lappend unclocked $name
      continue
    }
    dict for {clock time} $found {
      dict set arrival $name $time
      dict lappend by_clock $clock [list $time $name]
    }
  }
  set file [open $out/arrivals.tsv w]
  dict for {clock entries} $by_clock {
    foreach entry [lsort -real -index 0 $entries] {
      puts $file "$clock\t[lindex $entry 1]\t[figure [lindex $entry 0]]"
    }
  }
  close $file

  # ARRIVALS BY PART
  # Not judged, written for the run records: the arrival at the first clock cell behind
  # each tile's clk pin, each tile's clock pins behind it, the banks and the top's own
  # clock pins, as parts.txt.
  if {[dict exists $by_clock clk]} {
    set parts [open $out/parts.txt w]
    proc span {entries} {
      set entries [lsort -real -index 0 $entries]
      lassign [lindex $entries 0] early first
      lassign [lindex $entries end] late last
      return "[figure $early] ps at $first to [figure $late] ps at $last, range [figure [expr {$late - $early}]] ps, [llength $entries] pins"
    }
    set tile_pins {}
    set tile_entries {}
    set bank_entries {}
    set top_entries {}
    foreach entry [dict get $by_clock clk] {
      set name [lindex $entry 1]
      set part [owner $name]
      if {$part in $tiles} {
        dict lappend tile_entries $part $entry
      } elseif {$part eq "u_bank_band"} {
        lappend bank_entries $entry
      } else {
        lappend top_entries $entry
      }
    }
    foreach tile $tiles {
      set first {}
      foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"] {
        if {![llength [$pin vertices]]} {
          continue
        }
        set found [arrivals $pin]
        if {[dict exists $found clk]} {
          lappend first [list [dict get $found clk] [get_full_name $pin]]
        }
      }
      if {![llength $first]} {
        error "parts: no clocked load on $tile/clk"
      }
      lassign [lindex [lsort -real -index 0 $first] 0] pin_time pin_name
      lappend tile_pins [list $pin_time $tile]
      if {![dict exists $tile_entries $tile]} {
        error "parts: no clock pin of $tile has an arrival"
      }
      set times [lmap entry [dict get $tile_entries $tile] {lindex $entry 0}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      puts $parts "$corner $tile: clk pin [figure $pin_time] ps at $pin_name, the earliest of [llength $first] loads; clock pins [figure $early] to [figure $late] ps, [figure [expr {$early - $pin_time}]] to [figure [expr {$late - $pin_time}]] ps behind the pin, spread [figure [expr {$late - $early}]] ps, [llength $times] pins"
    }
    puts $parts "$corner tile pins: [span $tile_pins]"
    puts $parts "$corner tile clock pins: [span [concat {*}[dict values $tile_entries]]]"
    puts $parts "$corner banks: [span $bank_entries]"
    puts $parts "$corner top's own clock pins: [span $top_entries]"
    close $parts
  }

  # INSERTION DELAY
  if {![dict size $by_clock]} {
    error "no clock pin has a propagated clock"
  }
  set latest [lindex [lsort -real -index 0 [concat {*}[dict values $by_clock]]] end]
  result "$corner insertion delay" [expr {![llength $unclocked] && [lindex $latest 0] <= 595}] \
    "[dict size $arrival] of [dict size $sinks] clock pins reached, latest [figure [lindex $latest 0]] ps at [lindex $latest 1] (limit 595)[expr {[llength $unclocked] ? ", no clock at [lindex $unclocked 0]" : ""}]"

  # SKEW
  foreach clock [lsort [dict keys $by_clock]] {
    set entries [lsort -real -index 0 [dict get $by_clock $clock]]
    lassign [lindex $entries 0] earliest first
    lassign [lindex $entries end] latest last
    result "$corner skew $clock" [expr {$latest - $earliest <= 100}] \
      "[figure [expr {$latest - $earliest}]] ps over [llength $entries] pins, [figure $earliest] ps at $first to [figure $latest] ps at $last (limit 100)"
  }

  # NEIGHBOURS
  # Mean arrival of the registers that capture across a channel against those that launch
  # into it. Judged at the fast corner, where the hops have no room for hold cells.
  if {$corner eq "FF"} {
    foreach channel $channels {
      lassign $channel name label pins launch capture
      lassign [measured $launch] launch_times launch_missing
      lassign [measured $capture] capture_times capture_missing
      if {![llength $launch_times] || ![llength $capture_times] || $launch_missing || $capture_missing} {
        result "$corner neighbours $label" 0 \
          "[llength $launch] launching and [llength $capture] capturing registers, [expr {$launch_missing + $capture_missing}] without a propagated clock"
        continue
      }
      set difference [expr {[mean $capture_times] - [mean $launch_times]}]
      result "$corner neighbours $label" [expr {abs($difference) <= 15}] \
        "capture [figure $difference] ps after launch, means of [llength $capture_times] and [llength $launch_times] registers (limit 15)"
    }
  }

  # BANK CLOCKS
  # Each bank's clock pins arrive no later than the earliest tile register that drives its
  # inputs, as the design review asks in R10.
  set tile_launch {}
  foreach tile $tiles {
    lassign [dict get $bank_ports $tile] outputs
    foreach pin [launching $outputs] {
      dict set tile_launch [get_full_name $pin] 1
    }
  }
  set worst {}
  set late {}
  dict for {name bank} $banks {
    lassign [measured [get_pins -of_objects $bank -filter "is_clock"]] bank_times bank_missing
    set feeding {}
    foreach pin [launching [get_pins -of_objects $bank -filter "direction == input && !is_clock"]] {
      if {[dict exists $tile_launch [get_full_name $pin]]} {
        lappend feeding $pin
      }
    }
    lassign [measured $feeding] feeding_times feeding_missing
    if {![llength $bank_times] || ![llength $feeding_times] || $bank_missing || $feeding_missing} {
      lappend late $name
      continue
    }
    set margin [expr {[tcl::mathfunc::min {*}$feeding_times] - [tcl::mathfunc::max {*}$bank_times]}]
    if {$margin < 0} {
      lappend late $name
    }
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $name [llength $feeding_times]]
    }
  }
  set detail "[dict size $banks] banks, [llength $late] late or unmeasured[expr {[llength $late] ? " (first [lindex $late 0])" : ""}]"
  if {[llength $worst]} {
    lassign $worst margin name count
    append detail "; least margin [figure $margin] ps at $name before the earliest of its $count tile registers"
  }
  result "$corner bank clocks" [expr {[dict size $banks] && ![llength $late]}] $detail

  result "$corner session" 1 \
    "$loaded s to load and constrain, [expr {[clock seconds] - $session_start - $loaded}] s to measure"
} message]} {
  puts "FAIL  session: $message"
  puts "RESULT FAIL"
  exit 1
}
finish
