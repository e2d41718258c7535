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
# A signature of every wire that the repairs left alone. In run 015 the router took up
# ring_clk's and no longer reached its port.
set kept {}
if {$input eq "5_3_eco_repair.odb"} {
  set kept [keep_wires {}]
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
puts "eco: [drt::detailed_route_num_drvs] routing markers"

# WIRES LEFT ALONE
# The router may move a wire of a net that the repairs left alone to clear a marker with a
# new wire, and that wire then stands: on run 021's tile, 9 such wires put back from their
# copies shorted 5 times with the new wires. Every net left alone must still have a wire.
if {[dict size $kept]} {
  set moved [check_kept_wires $kept]
  puts "wires: [expr {[dict size $kept] - [llength $moved]}] nets left alone keep their wires as\
    routed, and the router moved [llength $moved]: [lrange $moved 0 19]"
} else {
  puts "wires: every signal net was routed again, so none kept its wire to check"
}
write_db $build/5_3_eco.odb

# REPORTS
estimate_parasitics -placement
report_stage 5_3_eco
