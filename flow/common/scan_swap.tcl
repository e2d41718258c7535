set build $::env(MTR_BUILD)
source flow/common/platform.tcl
read_db $build/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: scan_en drives nothing"
}

# SWAP
# Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and flavour under
# the same name. The scan flops have QN only, like the plain ones, so the functional
# logic is unchanged. SE goes to scan_en, and SI stays open until the stitch after
# global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
    continue
  }
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops"

# CHECK
# Every sequential cell is now a scan flop or a clock gate; SRAMs and tiles are macros.
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] sequential cells without a scan twin, first [lindex $plain 0]"
}

report_cells "scan swap" $build/reports/cells.txt
global_connect
write_db $build/2_floorplan.odb
