source flow/common/load.tcl
source flow/common/wires.tcl
set input $::env(MTR_ECO_INPUT)
load_stage $input
if {![grt::have_routes]} {
  error "no global route guides in $input"
}

# PINS WITHOUT ACCESS
# A net left alone by the repairs can still have a pin that the router finds without an
# access point (DRT-1231 on a scan enable pin of an unchanged flop, run 021's tile). The
# routing recipe lists each such pin from the router's log, and its net is routed again.
set dropped {}
if {[info exists ::env(MTR_ECO_PINS)] && [file exists $::env(MTR_ECO_PINS)]} {
  set source [open $::env(MTR_ECO_PINS)]
  foreach pin [split [string trim [read $source]] "\n"] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend dropped [$net getName]
  }
  close $source
}
puts "eco: [llength $dropped] nets left alone are routed again for a pin without access: $dropped"

# WIRES TO KEEP
# The router can take up the wire of a net that the repairs left alone and route it
# again: in run 015 it did so with ring_clk's and no longer reached its port. Every
# such net gets its wire back from a copy.
set kept {}
if {$input eq "5_3_eco_repair.odb"} {
  set kept [keep_wires {}]
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
puts "eco: [drt::detailed_route_num_drvs] routing markers"

# WIRES PUT BACK
# A wire that the router moved gets its routed copy back. The router may have moved it to
# clear a marker with a new wire, so each wire put back is checked in its own box, and
# where the check finds a marker on it the router's wire stands. So does the router's
# wire of a net spanning more than 2,500 um2, whose check would take too long.
proc wire_box {wire} {
  global path_iterator wire_path path_shape
  set box {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
          [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
      }
    }
  }
  return $box
}

proc markers_on {net box} {
  set report $::build/reports/5_3_eco_put_back.rpt
  file delete $report
  drt::check_drc -output_file $report -box $box
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[string match "*srcs:*" $line] && "net:[$net getName]" in [split [string trim $line]]} {
      incr count
    }
  }
  close $source
  return $count
}

if {[dict size $kept]} {
  set block [ord::get_db_block]
  set moved {}
  dict for {net record} $kept {
    lassign $record copy signature
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
      set routed NULL
      if {$wire ne "NULL"} {
        set routed [odb::dbWire_create $block]
        $routed append $wire
      }
      dict set moved $net $routed
    }
  }
  set restored [restore_wires $kept]
  set router_wires {}
  dict for {net routed} $moved {
    if {$routed eq "NULL"} {
      continue
    }
    lassign [wire_box [$net getWire]] x0 y0 x1 y1
    set dbu [$block getDbUnitsPerMicron]
    if {($x1 - $x0) * ($y1 - $y0) > 2500.0 * $dbu * $dbu || [markers_on $net [list $x0 $y0 $x1 $y1]]} {
      odb::dbWire_destroy [$net getWire]
      $routed attach $net
      lappend router_wires [$net getName]
      dict unset kept $net
    } else {
      odb::dbWire_destroy $routed
    }
  }
  puts "eco: the router moved the wires of [llength $restored] of the nets left alone:\
    [lrange $restored 0 19]; [llength $router_wires] keep the router's wire, since their own\
    met a marker or spans too much to check: $router_wires"
  check_wires $kept
} else {
  puts "wires: every signal net was routed again, so none kept its wire to check"
}
write_db $build/5_3_eco.odb

# REPORTS
estimate_parasitics -placement
report_stage 5_3_eco
