source flow/common/platform.tcl
if {[info exists ::env(TILE_LIB)]} {
  source flow/top/top.tcl
  read_top_libs
}
read_db $::env(MTR_DB)
set block [ord::get_db_block]
set failures 0

proc gate {name failed detail} {
  if {$failed} {
    puts "FAIL $name: $detail"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

# CONSTRAINTS
# Every name in the SDC must match, and every endpoint must be constrained. One session
# reads one mode, because constraints cannot be removed again.
foreach mode $::env(MTR_MODE) {
  set ::SIGNOFF_MODE $mode
  sta::redirect_string_begin
  read_sdc $::env(MTR_SDC)
  set messages [sta::redirect_string_end]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.} $messages]
  gate "sdc_matches/$mode" [expr {$unmatched > 0}] "$unmatched names match nothing\n$messages"

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  gate "constrained/$mode" [expr {$report ne ""}] "\n[join [lrange [split $report \n] 0 20] \n]"
}

# PLACEMENT AND MACROS
set placement_error [catch {check_placement} message]
gate placement $placement_error $message

set die [$block getDieArea]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] \
        || [$inst getOrient] ni {R0 R180 MX MY}} {
      lappend illegal [$inst getName]
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
gate macros [expr {[llength $illegal] > 0}] [join $illegal " "]

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
gate supplies [expr {[llength $open] > 0}] "[llength $open] supply pins unconnected: [lrange $open 0 9]"

if {$failures} {
  puts "place gates: $failures failed"
  exit 1
}
puts "place gates: all passed"
