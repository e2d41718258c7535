set build $::env(MTR_BUILD)
source flow/common/platform.tcl
source flow/top/top.tcl
read_db $build/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND GEOMETRY BY QUERY
# The tile's middle group of south pins, around clk
set tile_master [$db findMaster mtr_tile]
set bank_master [$db findMaster fakeregfile_64x64]
set bank_width [$bank_master getWidth]
set m5_pitch [[[$db getTech] findLayer M5] getPitchX]
set middle_low {}
set middle_high {}
foreach mterm [$tile_master getMTerms] {
  set box [$mterm getBBox]
  if {[$box yMin] > 0 || [$mterm getSigType] ne "SIGNAL"
      || [regexp {^bank_(raddr|waddr|wdata|rdata|ren|wen)} [$mterm getName]]} {
    continue
  }
  set middle_low [expr {$middle_low eq "" ? [$box xMin] : min($middle_low, [$box xMin])}]
  set middle_high [expr {$middle_high eq "" ? [$box xMax] : max($middle_high, [$box xMax])}]
}

# Columns and the first bank pair: bank 0 of tile 0 and bank 3 of tile 7
set tiles [instances_by_index mtr_tile {^u_tile(\d)$}]
set tile_box [[dict get $tiles 0] getBBox]
set column_x [$tile_box xMin]
set column_pitch [expr {[[[dict get $tiles 1] getBBox] xMin] - $column_x}]
set banks [instances_by_index fakeregfile_64x64 {g_tile\[(\d)\]\.g_bank\[(\d)\]}]
set pair_left [[[dict get $banks 0,0] getBBox] xMax]
set pair_right [[[dict get $banks 7,3] getBBox] xMin]
set bank_gap [expr {$pair_right - $pair_left}]
set pair_centre [expr {($pair_left + $pair_right) / 2 - $column_x}]

# How far the tile's bank 0 ports reach from the pair's centre
set group_reach 0
foreach mterm [$tile_master getMTerms] {
  if {![regexp {^bank_(raddr|waddr|ren|wen|wdata|rdata)(?:\[(\d+)\])?$} [$mterm getName] -> bus bit]} {
    continue
  }
  if {$bit ne "" && $bit / [dict get {raddr 6 waddr 6 ren 1 wen 1 wdata 56 rdata 24} $bus] != 0} {
    continue
  }
  set box [$mterm getBBox]
  set group_reach [expr {max($group_reach, abs([$box xMin] - $pair_centre), abs([$box xMax] - $pair_centre))}]
}
set outer [expr {$bank_width - ($group_reach - $bank_gap / 2) - 2 * $m5_pitch}]

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps stand a quarter column apart, at the
# channels between tiles and between the bank pairs, where no tile port wire crosses
# the band: the pair under the middle of a tile straddles the tile's clk group. Rows
# that end at macros on both sides (the gaps of the bank pairs and of the cluster
# buffer pairs) get an M5 strap pair in their middle from pdngen's channel repair.
# M6 straps run along the band and the ends. M7 straps cross the whole die at the
# pitch of the tiles' M6 supply pins, and an M8 and M9 mesh carries the supply to the
# M9 pins. The tiles draw most of the current, through M9 to M7 and their M6 pins:
# at 30 mW a tile, the M7 pitch of 5.4 um and the mesh pitch of 10.8 um kept the
# analysed drop at a tile under 1.5%, where pitches twice as wide gave 5%.
set m5_width 120
set m5_spacing [expr {$middle_high - $middle_low + 12 * $m5_pitch}]
set m5_step [expr {$column_pitch / 4}]
set m5_centre [expr {$column_x + ($middle_low + $middle_high) / 2 - 2 * $m5_step}]
set m5_offset [expr {($m5_centre - $m5_spacing / 2 - $m5_width - [$core xMin]) % $m5_step}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [expr {$m5_width / 1000.0}] \
  -spacing [expr {$m5_spacing / 1000.0}] -pitch [expr {$m5_step / 1000.0}] \
  -offset [expr {$m5_offset / 1000.0}]

# BAND STRAPS
# The quarter-column straps leave band rows up to 20 um from an M5 strap, fed only
# through their M1 and M2 rails: run 015 read 2.4% of static drop at VDD and 3.0% at
# VSS there. Strap pairs at the tile's pitch of 5.4 um fill every stretch of the band
# that no tile port wire crosses, clear of the existing pairs and of the channels
# between tiles.
set band_pitch 5400
set band_pair [expr {2 * $m5_width + 72}]
set tile_width [$tile_master getWidth]
set zones {}
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$column_x + $column * $column_pitch}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set centre [expr {$x0 + (2 * $pair + 1) * $tile_width / 8}]
    lappend zones [list [expr {$centre - $group_reach}] [expr {$centre + $group_reach}]]
  }
  lappend zones [list [expr {$x0 + $middle_low}] [expr {$x0 + $middle_high}]]
  lappend zones [list [expr {$x0 + $tile_width - $middle_high}] [expr {$x0 + $tile_width - $middle_low}]]
  lappend zones [list [expr {$x0 - $column_pitch + $tile_width}] $x0]
}
lappend zones [list [expr {$column_x + 3 * $column_pitch + $tile_width}] [$core xMax]]
set existing {}
for {set x [expr {[$core xMin] + $m5_offset}]} {$x < [$core xMax]} {incr x $m5_step} {
  lappend zones [list $x [expr {$x + 2 * $m5_width + $m5_spacing}]]
}
set zones [lsort -integer -index 0 $zones]
set keep_out 1500
set band_straps {}
set free_from $column_x
foreach zone $zones {
  lassign $zone low high
  set free_to [expr {$low - $keep_out}]
  set room [expr {$free_to - ($free_from + $keep_out) - $band_pair}]
  if {$room >= 0} {
    set count [expr {$room / $band_pitch + 1}]
    set first [expr {($free_from + $keep_out + $free_to - $band_pair) / 2 - ($count - 1) * $band_pitch / 2}]
    for {set strap 0} {$strap < $count} {incr strap} {
      lappend band_straps [expr {$first + $strap * $band_pitch}]
    }
  }
  set free_from [expr {max($free_from, $high + $keep_out)}]
}
foreach x $band_straps {
  add_pdn_stripe -grid core -layer M5 -width [expr {$m5_width / 1000.0}] -spacing 0.072 \
    -pitch [expr {$band_pitch / 1000.0}] -offset [expr {($x - [$core xMin]) / 1000.0}] -number_of_straps 1
}
puts "band straps: [llength $band_straps] pairs"

# BANK PAIR STRAPS
# The rows under and over the banks, between the band and the tile rows, reached M5 only
# at the edges of each port group, 19 um apart: run 023 read 1.76% of static drop on VSS
# at the row under bank g_tile[4].g_bank[0], beside the readout skid's clock buffers,
# where the pair gap's strap from pdngen's channel repair ended 0.5 um above the row's
# VSS rail. The tile's port pins leave a gap of about 3 um at each pair's centre, so a
# strap pair across the whole band, on the pair's centre, feeds those rows without
# crossing a port track. Each pair stands in the middle of the free stretch, at least
# 0.2 um from the nearest port pin.
set pin_clearance 200
set tile_pins {}
foreach inst [dict values $tiles] {
  foreach iterm [$inst getITerms] {
    if {![regexp {^bank_} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] eq "M5"} {
          lappend tile_pins [$iterm getBBox]
        }
      }
    }
  }
}
set bank_boxes [lsort -integer -index 0 [lmap bank [dict values $banks] {
  set box [$bank getBBox]
  list [$box xMin] [$box xMax]
}]]
set pair_straps 0
foreach left [lrange $bank_boxes 0 end-1] right [lrange $bank_boxes 1 end] {
  set gap_low [lindex $left 1]
  set gap_high [lindex $right 0]
  if {$gap_high - $gap_low > 2 * $bank_gap} {
    continue
  }
  set centre [expr {($gap_low + $gap_high) / 2}]
  set free_low $gap_low
  set free_high $gap_high
  foreach box $tile_pins {
    if {[$box xMax] <= $centre} {
      set free_low [expr {max($free_low, [$box xMax])}]
    } elseif {[$box xMin] >= $centre} {
      set free_high [expr {min($free_high, [$box xMin])}]
    } else {
      error "a tile port pin lies on the centre of the bank pair gap at [expr {$centre / 1000.0}] um"
    }
  }
  set middle [expr {($free_low + $free_high) / 2}]
  set strap_low [expr {$middle - $m5_spacing / 2 - $m5_width}]
  set strap_high [expr {$middle + $m5_spacing / 2 + $m5_width}]
  if {$strap_low - $free_low < $pin_clearance || $free_high - $strap_high < $pin_clearance} {
    error "the strap pair at [expr {$centre / 1000.0}] um comes within [expr {$pin_clearance / 1000.0}] um\
      of a tile port pin (free from [expr {$free_low / 1000.0}] to [expr {$free_high / 1000.0}] um)"
  }
  add_pdn_stripe -grid core -layer M5 -width [expr {$m5_width / 1000.0}] \
    -spacing [expr {$m5_spacing / 1000.0}] -pitch [expr {$column_pitch / 1000.0}] \
    -offset [expr {($strap_low - [$core xMin]) / 1000.0}] -number_of_straps 1
  incr pair_straps
}
if {$pair_straps != [dict size $banks] / 2} {
  error "$pair_straps bank pair strap pairs for [dict size $banks] banks"
}
puts "bank pair straps: $pair_straps pairs"

# WEST END STRAPS
# The west end's rows between the cluster buffers reached M5 only about 22 um apart, and
# run 015 read 2.3% at VDD and 2.6% at VSS there. They get the buffers' own strap pairs,
# continued from the southern buffers' grids: over the SRAMs pdngen leaves them to the
# buffer grids, whose straps they meet exactly.
set buffer_offset 2000
set buffer_pitch 5400
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || [$box yMin] > [$core yMin] + 1000} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width [expr {$m5_width / 1000.0}] -spacing [expr {4 * $m5_pitch / 1000.0}] \
    -pitch [expr {$buffer_pitch / 1000.0}] -offset [expr {([$box xMin] + $buffer_offset - [$core xMin]) / 1000.0}] \
    -number_of_straps [expr {([$box getDX] - $buffer_offset) / $buffer_pitch + 1}]
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, more than pdngen's arrays leave
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# wider cut pitch on V8, whose default arrays break the layout rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# The banks' M4 supply stripes run east to west across each bank. Four VDD and VSS strap
# pairs on M5 fill the outer side of each bank, clear of the tile port wires over the
# pair, at 0.408 um, the widest that the M5 rules allow. M6 straps every 2.16 um, midway
# between the core's, cross them and reach the core's M7 straps. Each bank draws about
# 6 mW: with one pair of 0.12 um straps and the core's M6 alone, sign-off read 3.9% of
# static drop at the banks (run 013); this grid read 0.79% in the same analysis on the
# power grid and macros alone.
set bank_m5_width 408
set bank_pairs 4
set bank_m6_pitch 2160
set strap_pair [expr {2 * $bank_m5_width + 4 * $m5_pitch}]
set pair_step [expr {$strap_pair + 4 * $m5_pitch}]
set outer_offset [expr {($outer - $bank_pairs * $pair_step + 4 * $m5_pitch) / 2}]
set bank_y [[[dict get $banks 0,0] getBBox] yMin]
set m6_offset [expr {([$core yMin] + 500 + $bank_m6_pitch / 2 - $bank_y) % $bank_m6_pitch}]
foreach {orient offset} [list MY $outer_offset R0 [expr {$bank_width - $outer + $outer_offset}]] {
  define_pdn_grid -name bank_$orient -macro -cells fakeregfile_64x64 -orient $orient \
    -grid_over_boundary
  for {set pair 0} {$pair < $bank_pairs} {incr pair} {
    add_pdn_stripe -grid bank_$orient -layer M5 -width [expr {$bank_m5_width / 1000.0}] \
      -spacing [expr {4 * $m5_pitch / 1000.0}] -pitch [expr {$bank_width / 1000.0}] \
      -offset [expr {($offset + $pair * $pair_step) / 1000.0}]
  }
  add_pdn_stripe -grid bank_$orient -layer M6 -width 0.288 -spacing 0.096 \
    -pitch [expr {$bank_m6_pitch / 1000.0}] -offset [expr {$m6_offset / 1000.0}]
  add_pdn_connect -grid bank_$orient -layers {M4 M5}
  add_pdn_connect -grid bank_$orient -layers {M5 M6}
  add_pdn_connect -grid bank_$orient -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# CLUSTER BUFFERS
# The same over each cluster buffer, three strap pairs across it.
define_pdn_grid -name cluster_buffer -macro -cells fakeram_256x128 -grid_over_boundary
add_pdn_stripe -grid cluster_buffer -layer M5 -width [expr {$m5_width / 1000.0}] \
  -spacing [expr {4 * $m5_pitch / 1000.0}] -pitch [expr {$buffer_pitch / 1000.0}] \
  -offset [expr {$buffer_offset / 1000.0}]
add_pdn_connect -grid cluster_buffer -layers {M4 M5}
add_pdn_connect -grid cluster_buffer -layers {M5 M6}

# TILES
# The tiles' supply pins are their M6 straps, which the core's M7 straps cross.
define_pdn_grid -name tile -macro -cells mtr_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

source flow/top/channels.tcl
source flow/top/pin_edges.tcl
write_db $build/2_2_pdn.odb
