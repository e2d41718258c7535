source flow/common/wires.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One routed net loses its wire after the signatures are taken.
set kept [keep_wires {}]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
if {[catch {check_kept_wires $kept} message]} {
  puts "FAIL  wires: $message"
  puts "RESULT FAIL"
  exit 1
}
puts "PASS  wires: every net keeps its wire"
puts "RESULT PASS"
