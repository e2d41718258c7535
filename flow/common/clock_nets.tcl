# CLOCK NETS
# Every net from the clock ports through buffers, inverters and clock gates down to the
# clock pins, each with its pins and their cells: {net {instance/pin master ...}}
proc clock_net_pins {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lappend pins "[$inst getName]/$pin $master"
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output ""
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Stops where a clock net was added, removed or connected otherwise since the record
proc check_clock_nets {before ports} {
  set after [clock_net_pins $ports]
  set changed {}
  dict for {net pins} $before {
    if {![dict exists $after $net] || [dict get $after $net] ne $pins} {
      lappend changed $net
    }
  }
  dict for {net pins} $after {
    if {![dict exists $before $net]} {
      lappend changed $net
    }
  }
  if {[llength $changed]} {
    foreach net [lrange $changed 0 9] {
      set old [expr {[dict exists $before $net] ? [dict get $before $net] : {}}]
      set new [expr {[dict exists $after $net] ? [dict get $after $net] : {}}]
      puts "clock net $net: lost {[lmap pin $old {expr {$pin in $new ? [continue] : $pin}}]},\
        gained {[lmap pin $new {expr {$pin in $old ? [continue] : $pin}}]}"
    }
    error "[llength $changed] clock nets changed: [lrange $changed 0 9]"
  }
}
