source flow/common/clock_nets.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One clock pin gets a buffer of its own after the clock nets are recorded.
set before [clock_net_pins clk]
set buffer_master ""
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match BUFx4f_* [$master getName]]} {
      set buffer_master $master
    }
  }
}
set sink ""
foreach name [dict keys $before] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set sink $iterm
      break
    }
  }
  if {$sink ne ""} {
    break
  }
}
set net [$sink getNet]
set buffer [odb::dbInst_create $block $buffer_master clock_guard_buffer]
[$buffer findITerm A] connect $net
$sink disconnect
set buffered [odb::dbNet_create $block clock_guard_buffer_net]
[$buffer findITerm Y] connect $buffered
$sink connect $buffered

if {[catch {check_clock_nets $before clk} message]} {
  puts "FAIL  clock nets: $message"
  puts "RESULT FAIL"
  exit 1
}
puts "PASS  clock nets: [dict size $before] as recorded"
puts "RESULT PASS"
