if {[catch {
  source [file join [file dirname [info script]] flat_timing_design.tcl]
  sta::set_report_path_format full_clock_expanded

  # Worst setup and hold of the paths that the options select, with the 20 worst of each on record
  proc judge {name label args} {
    global corner mode out
    set worst {}
    set slacks {}
    foreach {side check} {max setup min hold} {
      set ends [lrange [find_timing_paths {*}$args -path_delay $side -group_path_count 20 -sort_by_slack] 0 19]
      sta::redirect_file_begin $out/$name.$check.rpt
      sta::report_path_ends $ends
      sta::redirect_file_end
      if {![llength $ends]} {
        lappend worst "no $check path"
        continue
      }
      set end [lindex $ends 0]
      lappend worst "$check [ps [$end slack]] ps at [get_full_name [$end pin]]"
      lappend slacks [$end slack]
    }
    set ok [expr {[llength $slacks] == 2 && [tcl::mathfunc::min {*}$slacks] >= 0}]
    result "$corner/$mode $label" $ok [join $worst ", "]
  }

  # WHOLE DESIGN
  judge design design

  # CHANNELS
  foreach channel $channels {
    lassign $channel name label pins
    judge $name "channel $label" -through $pins
  }

  # BANKS
  # Tile registers to bank pins through the top's multiplexers, and bank read data back
  foreach tile $tiles {
    lassign [dict get $bank_ports $tile] outputs inputs fed
    if {![llength $fed]} {
      result "$corner/$mode banks of $tile" 0 "no bank reached from its bank outputs"
      continue
    }
    judge banks_in_$tile "bank inputs from $tile ([llength $fed] banks)" -through $outputs -to $fed
    judge banks_out_$tile "bank outputs to $tile ([llength $fed] banks)" -from $fed -through $inputs
  }

  result "$corner/$mode session" 1 \
    "$loaded s to load and constrain, [expr {[clock seconds] - $session_start - $loaded}] s to time and report"
} message]} {
  puts "FAIL  session: $message"
  puts "RESULT FAIL"
  exit 1
}
finish
