set build $::env(MTR_BUILD)
source flow/common/platform.tcl

read_verilog $build/1_synth.v
link_design mtr_tile
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports
file delete $build/reports/cells.txt
report_cells synthesis $build/reports/cells.txt

# CELL AREA AFTER THE SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour (scan_swap.tcl), so the
# outline is sized from the scan netlist's area.
set cell_area 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / 1.0e6}]
puts "cells [llength [$block getInsts]], flops $flops, area after scan swap [format %.1f $cell_area] um2"

# OUTLINE
# Utilization is the area of the cells after the scan swap plus the taps, over the
# core area, as sign-off counts it. Rows start 4 rows and 20 sites in from the die
# edge, which leaves room for the pins' access.
# The die height is a multiple of 48 nm plus 24 nm, so that an R180 copy keeps the
# M4 tracks (offset 12 nm, pitch 48 nm) where an R0 copy has them: both rows of
# tiles then sit at positions on one 48 nm grid. The same holds in x for the M5
# tracks, which makes the width 24 nm more than twice the height (0.02%).
set target_utilization 0.58
set site [core_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

proc outline_for {area_um2 utilization} {
  upvar site_width site_width row_height row_height margin_x margin_x margin_y margin_y
  set area [expr {$area_um2 * 1.0e6}]
  set core_area [expr {$area / $utilization}]

  # core height h from (2 (h + 2 my) + 24 - 2 mx) h = core area; then, for the row
  # counts near it, the sites a row that come nearest to the target, with the
  # spare sites split between the west and east margins
  set b [expr {2.0 * (2 * $margin_y) + 24 - 2 * $margin_x}]
  set core_height [expr {(-$b + sqrt($b * $b + 8.0 * $core_area)) / 4.0}]
  set estimate [expr {round($core_height / $row_height)}]
  set best {}
  for {set rows [expr {$estimate - 2}]} {$rows <= $estimate + 2} {incr rows} {
    set core_top [expr {$margin_y + $rows * $row_height}]
    set die_height [expr {$core_top + $margin_y}]
    set die_height [expr {$die_height + ((24 - $die_height) % 48 + 48) % 48}]
    set die_width [expr {2 * $die_height + 24}]
    set room [expr {($die_width - 2 * $margin_x) / $site_width}]
    set sites [expr {min($room, round($core_area / ($site_width * $rows * $row_height)))}]
    set core_left [expr {$margin_x + ($room - $sites) / 2 * $site_width}]
    set core_right [expr {$core_left + $sites * $site_width}]
    set error [expr {abs($area / ($sites * $site_width * $rows * $row_height) - $utilization)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $die_width $die_height $core_left $core_right $core_top]
    }
  }
  return [lrange $best 1 end]
}

# Two passes: the first finds the taps' area for the outline, the second keeps it.
set taps 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [outline_for [expr {$cell_area + $taps}] $target_utilization] \
    die_width die_height core_left core_right core_top
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]] \
    -core_area [list [expr {$core_left / 1000.0}] [expr {$margin_y / 1000.0}] \
      [expr {$core_right / 1000.0}] [expr {$core_top / 1000.0}]]

  # taps every 25 um keep each cell well within the kit's 30 um
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
    -endcap_master TAPCELL_ASAP7_75t_$primary_vt

  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set utilization [expr {($cell_area + $taps) / $core_area}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, taps %.1f um2, utilization %.2f%%" \
  [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}] \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $taps [expr {100 * $utilization}]]
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# TRACKS AND LAYERS
source $platform_dir/openRoad/make_tracks.tcl
tile_parasitics

# WEST AND EAST PINS
# Chain and ring pins are on M4, every second track, each east pin at its west
# partner's height. The chain runs east along the north row (R0) and west along the
# south row (R180). In both rows neighbours have the same orientation and a tile's
# east edge faces its successor's west edge, so partners line up for any bit order
# and no mirror-symmetric order is needed. A pin at local height y lies y from the
# band in either row, so at the east turn the bits fold back without crossing.
# Order from the south: ring, chain control fields, chain data, centred on the edge.
set m4 [[$db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_offset [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_offset}]
set pin_width 24
set pin_length 192

proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index -1
      regexp {\[(\d+)\]$} $name -> index
      lappend names [list $index $name]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $names] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

set west_pins {}
foreach field {
  ring_in_valid ring_in_data
  chain_in_valid chain_in_first chain_in_last chain_in_frame_end
  chain_in_bins chain_in_retire chain_in_frame_retire chain_in_data
} {
  set bits [concat [bus_bits $field] [bus_bits "$field\\\[*"]]
  if {![llength $bits]} {
    error "floorplan: no port $field"
  }
  lappend west_pins {*}$bits
}
set west_count [llength [concat [bus_bits chain_in_*] [bus_bits ring_in_*]]]
if {$west_count != [llength $west_pins]} {
  error "floorplan: [expr {$west_count - [llength $west_pins]}] west ports are not in the pin order"
}

set span [expr {([llength $west_pins] - 1) * 2 * $m4_pitch}]
set first_track [expr {round((($die_height - $span) / 2.0 - $m4_offset) / (2.0 * $m4_pitch))}]
set y [expr {$m4_offset + $first_track * 2 * $m4_pitch}]
foreach west $west_pins {
  regsub {^(chain|ring)_in_} $west {\1_out_} east
  if {[$block findBTerm $east] eq "NULL"} {
    error "floorplan: $west has no partner $east"
  }
  place_pin -pin_name $west -layer M4 -location [list 0 [expr {$y / 1000.0}]] \
    -pin_size [list [expr {$pin_length / 1000.0}] [expr {$pin_width / 1000.0}]] \
    -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list [expr {$die_width / 1000.0}] [expr {$y / 1000.0}]] \
    -pin_size [list [expr {$pin_length / 1000.0}] [expr {$pin_width / 1000.0}]] \
    -force_to_die_boundary
  set y [expr {$y + 2 * $m4_pitch}]
}

# SOUTH PINS
# Bank ports are on M5, every second track, grouped by bank from bank 0 in the west.
# Each group is centred on its bank's x-span, which the top passes in bank_spans (um,
# tile coordinates, one {left right} a bank) once the band is placed. The default
# splits the width in four.
set m5 [[$db getTech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_offset [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_offset}]
if {[info exists ::env(BANK_SPANS_FILE)]} {
  source $::env(BANK_SPANS_FILE)
}
if {[info exists ::env(BANK_SPANS)]} {
  set bank_spans $::env(BANK_SPANS)
}
if {![info exists bank_spans]} {
  set quarter [expr {$die_width / 4000.0}]
  set bank_spans {}
  for {set bank 0} {$bank < 4} {incr bank} {
    lappend bank_spans [list [expr {$bank * $quarter}] [expr {($bank + 1) * $quarter}]]
  }
}
odb::dbStringProperty_create $block bank_spans $bank_spans

set used_tracks {}
proc place_south_group {pins center} {
  upvar m5_offset m5_offset m5_pitch m5_pitch used_tracks used_tracks pin_width pin_width pin_length pin_length
  set count [llength $pins]
  set first [expr {round(($center * 1000.0 - $m5_offset) / (2.0 * $m5_pitch) - ($count - 1) / 2.0)}]
  set index 0
  foreach pin $pins {
    set track [expr {2 * ($first + $index)}]
    if {$track in $used_tracks} {
      error "floorplan: south pin $pin collides with another group"
    }
    lappend used_tracks $track
    set x [expr {$m5_offset + $track * $m5_pitch}]
    if {$pin ne ""} {
      place_pin -pin_name $pin -layer M5 -location [list [expr {$x / 1000.0}] 0] \
        -pin_size [list [expr {$pin_width / 1000.0}] [expr {$pin_length / 1000.0}]] \
        -force_to_die_boundary
    }
    incr index
  }
}

# Within a group a bank's read data sit innermost on its own bank's side of the pair's
# gap, where the bank's read data pins and the readout under it are, so most of the
# 24 wires drop into the gap. The bank stands west of the gap under a north tile and
# east of it under a south tile, which R180 turns to the tile's west as well. The
# write side's wires meet their multiplexers in the rows beside the banks, under the
# outer pins. Both halves have 47 pins, so that the free slots stay at the centre.
proc bank_bits {bus width bank first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$bus\[[expr {$bank * $width + $bit}]\]"
  }
  return $bits
}

for {set bank 0} {$bank < 4} {incr bank} {
  set west [concat [bank_bits bank_wdata 56 $bank 0 16] [bank_bits bank_waddr 6 $bank 0 6] \
    [bank_bits bank_wen 1 $bank 0 1] [bank_bits bank_rdata 24 $bank 0 24]]
  set east [concat [bank_bits bank_ren 1 $bank 0 1] [bank_bits bank_raddr 6 $bank 0 6] \
    [bank_bits bank_wdata 56 $bank 16 40]]
  # The band's M5 supply pair runs about 1.2 um either side of the pair's centre, so
  # 30 pin slots (2.9 um) stay free there.
  set pins [concat $west [lrepeat 30 {}] $east]
  lassign [lindex $bank_spans $bank] left right
  place_south_group $pins [expr {($left + $right) / 2.0}]
}

# clk in the middle with a free pin slot on each side, the other south pins beside it
set others [concat [bus_bits rst_n] [bus_bits bank_done] [bus_bits bank_grant] \
  [bus_bits tile_id*] [bus_bits scan_en] [bus_bits scan_in*] [bus_bits scan_out*]]
set half [expr {[llength $others] / 2}]
set middle [concat [lrange $others 0 [expr {$half - 1}]] {{}} clk {{}} [lrange $others $half end]]
set clk_offset [expr {$half + 1 - ([llength $middle] - 1) / 2.0}]
place_south_group $middle [expr {$die_width / 2000.0 - $clk_offset * 2 * $m5_pitch / 1000.0}]

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_db $build/2_1_floorplan.odb
