source flow/common/load.tcl
set corner [lindex $corners 0]
set mode $::env(MTR_MODE)
set output $::env(MTR_SDC)
read_db $build/6_final.odb
read_spef $::env(MTR_SPEF)

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/mtr_$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output.reference

# PLAIN PORT DELAYS
# The level's port delays are given against a register's clock pin near the mean
# clock arrival. write_sdc keeps that reference pin, which a reader of the block's
# Liberty view does not have, so each delay is written against the clock edge with
# the pin's arrival at this corner added to an input delay and taken off an output
# delay. A maximum delay takes the late arrival and a minimum delay the early one, as
# OpenSTA times the reference pin.
set source [open $output.reference]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
file delete $output.reference
set sdc [open $output w]
set arrivals {}
set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (.*)$}
foreach line $lines {
  if {[regexp $pattern $line -> command delay options pin ports]} {
    set side [expr {[regexp { -min( |$)} " $options"] ? "min" : "max"}]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![dict exists $arrivals $pin $side]} {
      puts "$mode $corner: $pin $side arrival [format %.4f $arrival]"
    }
    dict set arrivals $pin $side $arrival
    if {$command eq "set_output_delay"} {
      set arrival [expr {-$arrival}]
    }
    set line "$command [format %.4f [expr {$delay + $arrival}]] $options $ports"
  }
  puts $sdc $line
}
close $sdc
