set session_start [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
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

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# LIBRARIES
# Cells at the session's corner. The SRAMs have typical views only, which the SDC derates.
# The kit's clock gate passes no rising edge once ENA or SE is held at 1, because the
# condition on its falling arc disables the default arc. A copy without that condition keeps
# the registers behind such a gate clocked.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz

  set sequential asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  set channel [open $lib_dir/$sequential]
  set text [read $channel]
  close $channel
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set channel [open $out/liberty/$sequential w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $out/liberty/$sequential
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
sta::redirect_string_begin
link_design mtr_top
set messages [sta::redirect_string_end]
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == mtr_tile" *] {get_full_name $tile}]]
set unknown [regexp -all -line {^Warning.* not found\.} $messages]
result "$corner/$mode netlists" [expr {[llength $tiles] && !$unknown}] \
  "[llength $tiles] tiles in mtr_top, $unknown modules or cells without a definition"

# PARASITICS
# The sign-off command writes the SPEF of a flat layout with a divider of | when names hold a
# slash (u_raster/u_eval/_12_). The verilog reader keeps such a slash escaped, so the copy that
# is read escapes it as well and goes back to the divider /.
proc timer_spef {spef copy} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*DIVIDER (\S)$} $text -> divider]} {
    error "$spef has no *DIVIDER"
  }
  if {$divider eq "/"} {
    file copy -force $spef $copy
    return
  }
  if {![regexp -line -indices {^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|D_NET)} $text body]} {
    error "$spef has no nets"
  }
  set start [lindex $body 0]
  set header [regsub -line {^\*DIVIDER \S$} [string range $text 0 [expr {$start - 1}]] {*DIVIDER /}]
  set channel [open $copy w]
  puts -nonewline $channel $header
  puts -nonewline $channel [string map [list / \\/ $divider /] [string range $text $start end]]
  close $channel
}

# The top's SPEF goes first: a tile's parasitics join a boundary net's network only when the
# top's part of that net is already read.
proc read_parasitics {} {
  global out tiles
  read_spef $out/top.spef
  foreach tile $tiles {
    read_spef -path $tile $out/tile.spef
  }
}

set parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$parasitics} {
  timer_spef $::env(FLAT_TOP_SPEF) $out/top.spef
  timer_spef $::env(FLAT_TILE_SPEF) $out/tile.spef
  read_parasitics
}

# CONSTRAINTS
# Without parasitics the timing runs with ideal clocks, unless the script asks for the tree.
if {![info exists propagated]} {
  set propagated $parasitics
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $propagated
sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
set messages [sta::redirect_string_end]
set unmatched [regexp -all -line {^Warning.* not found\.$} $messages]
result "$corner/$mode constraints" [expr {!$unmatched}] \
  "[file tail $::env(FLAT_SDC)] read, $unmatched names match nothing"
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# The clock arrivals that the SDC asked for reduced each net's parasitics with the loads of
# that moment, so they are read again, as in sign-off. An SDC that asks for none (the
# hand-off's, whose port delays count from the clock edge) leaves the first reading
# unreduced; read again on top of that, a tile net of 28.7 fF read 41.6 fF (run 029), so
# the design is timed once before.
if {$parasitics} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  read_parasitics
  file delete $out/top.spef $out/tile.spef

  # Constant nets carry no timing, and a driver without a load needs no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)} $report -> - listed partial partial_listed]} {
    error "cannot read report_parasitic_annotation"
  }
  set partial_names [lmap name [split [string trim $partial_listed] \n] {string trim $name}]
  set missing {}
  set unconnected 0
  foreach name [split [string trim $listed] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }

    # An output left open (the clock tree's clkload cells among them) has no net at all.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
      lappend missing [string trim $name]
    }
  }
  result "$corner/$mode parasitics" [expr {![llength $missing] && $partial == 0}] \
    "top and [llength $tiles] tiles read, [llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? " (first [lindex $missing 0])" : ""}], $partial only in part[expr {$partial ? " (first [lindex $partial_names 0])" : ""}], $unconnected open outputs"
} else {
  result "$corner/$mode parasitics" 0 "none read (development run)"
}

set loaded [expr {[clock seconds] - $session_start}]

# CHANNELS
# Each hop of the chain and ring ends on a tile's west pins or starts from the east pins of a
# tile whose successor is the top's own logic. Owners are the tile or the top's unit that
# holds a register.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}

proc owner {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return [lindex [split $name /] 0]
}

# Register clock pins of the startpoints and endpoints of paths through the pins
proc launching {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::register_clock_pins $instance]} {
      dict set found $instance [dict get $::register_clock_pins $instance]
    }
  }
  return [dict values $found]
}

proc capturing {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat -trace_arcs enabled] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::register_clock_pins $instance]} {
      dict set found $instance [dict get $::register_clock_pins $instance]
    }
  }
  return [dict values $found]
}

proc owners {pins} {
  return [join [lsort -unique [lmap pin $pins {owner [get_full_name $pin]}]] +]
}

# {name label pins launch capture} for each channel
set channels {}
foreach tile $tiles {
  set west [get_pins [list $tile/chain_in_* $tile/ring_in_*]]
  set launch [launching $west]
  set capture [capturing $west]
  lappend channels [list west_$tile "[owners $launch] > [owners $capture]" $west $launch $capture]

  set east [get_pins [list $tile/chain_out_* $tile/ring_out_*]]
  set capture [capturing $east]
  if {[owners $capture] ni $tiles} {
    set launch [launching $east]
    lappend channels [list east_$tile "[owners $launch] > [owners $capture]" $east $launch $capture]
  }
}

# BANKS
# Banks are the macros that the tiles' bank outputs reach, each with its own clock pins.
set banks {}
set bank_ports {}
foreach tile $tiles {
  set outputs [get_pins -filter "direction == output" $tile/bank_*]
  set inputs [get_pins -filter "direction == input" $tile/bank_*]
  set fed {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
    if {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]} {
      dict set fed [get_full_name [$pin instance]] [$pin instance]
    }
  }
  set banks [dict merge $banks $fed]
  dict set bank_ports $tile [list $outputs $inputs [dict values $fed]]
}
