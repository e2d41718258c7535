set build $::env(MTR_BUILD)
source flow/common/platform.tcl
source flow/top/top.tcl
read_top_lefs

read_verilog $build/1_synth.v
link_design mtr_top
file mkdir $build/reports
file delete $build/reports/cells.txt
report_cells synthesis $build/reports/cells.txt
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# SIZES BY QUERY
set tile_master [$db findMaster mtr_tile]
set bank_master [$db findMaster fakeregfile_64x64]
set buffer_master [$db findMaster fakeram_256x128]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set site [core_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitchY]
set m5_pitch [[$tech findLayer M5] getPitchX]

# The platform's M4 tracks start a quarter pitch above the die's edge.
set track_offset [expr {$m4_pitch / 4}]

# Tiles sit on the M4 and M5 track grids, so that their pins meet the top's tracks in
# both orientations, and on the row grid in y.
set grid_x [lcm $m5_pitch $site_width]
set grid_y [lcm $m4_pitch $row_height]
set margin_x [snap_up [expr {20 * $site_width}] $grid_x]
set margin_y $grid_y

# Chain and ring pins of the tile, on its west and east edges
set link_pins 0
set link_low {}
set link_high {}
foreach mterm [$tile_master getMTerms] {
  if {[regexp {^(chain|ring)_out_} [$mterm getName]]} {
    incr link_pins
    set box [$mterm getBBox]
    set link_low [expr {$link_low eq "" ? [$box yMin] : min($link_low, [$box yMin])}]
    set link_high [expr {$link_high eq "" ? [$box yMax] : max($link_high, [$box yMax])}]
  }
}
set link_span [expr {$link_high - $link_low}]

# COLUMNS
# Column c holds tile c in the north row and tile 7 - c under it at R180. Channels
# carry only the straight wires between facing pins, plus room for a few jogs, so
# they are about half the 10 um that the tile's port budgets allow for. The
# column pitch is a multiple of four M5 pitches, so that the top's M5 straps (a
# quarter column apart) keep the same place in every column, and of the site width.
set channel_target 5000
set column_pitch [snap_up [expr {$tile_width + $channel_target}] [lcm [expr {4 * $m5_pitch}] $site_width]]
set column_channel [expr {$column_pitch - $tile_width}]

# BANK PAIRS
# A column holds eight banks in one row, in four facing pairs: pair k takes bank k of
# the north tile (MY, pins east) and bank 3 - k of the south tile (R0, pins west),
# with the gap for their multiplexers between them. Pair k is centred under the
# tile's k-th quarter, where the tile puts its bank k ports; R180 turns the south
# tile's bank 3 - k ports to the same quarter. The gap holds, at half density, one
# multiplexer and five hold buffers for every input that the bank takes from the
# tiles (the kit's SRAM inputs need about 50 ps of hold), and one tie cell for every
# input tied in the netlist.
set banks [instances_by_index fakeregfile_64x64 {g_tile\[(\d)\]\.g_bank\[(\d)\]}]
set driven_inputs 0
set tied_inputs 0
foreach iterm [[dict get $banks 0,0] getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [[$iterm getMTerm] getName] in {rclk wclk}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr tied_inputs
  } else {
    incr driven_inputs
  }
}
proc cell_area {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::primary_vt]
  return [expr {[$master getWidth] * [$master getHeight]}]
}
set gap_area [expr {2 * ($driven_inputs * ([cell_area AO22x1] + 5 * [cell_area BUFx2]) \
  + $tied_inputs * [cell_area TIEHIx1])}]
set bank_gap [snap_up [expr {int(2.0 * $gap_area / $bank_height)}] $site_width]
set pair_left {}
for {set pair 0} {$pair < 2} {incr pair} {
  set centre [expr {($pair * 2 + 1) * $tile_width / 8}]
  lappend pair_left [expr {$centre - $bank_gap / 2 - $bank_width}]
}
foreach left [lreverse $pair_left] {
  lappend pair_left [expr {$tile_width - $left - 2 * $bank_width - $bank_gap}]
}

# READOUT STRIP
# Under the bank row, a strip holds each column's readout stage: one flop and two
# multiplexers for every read data bit, at half density.
set stage_bits 0
foreach inst [$block getInsts] {
  if {[regexp {^u_readout/g_column\[0\]\.data} [string map {\\ ""} [$inst getName]]]} {
    incr stage_bits
  }
}
set scan_flop_width [[$db findMaster SDFHx1_ASAP7_75t_$primary_vt] getWidth]
set mux_width [[$db findMaster AO22x1_ASAP7_75t_$primary_vt] getWidth]
set strip_rows [expr {int(ceil(2.0 * $stage_bits * ($scan_flop_width + 2 * $mux_width) / $column_pitch))}]

# ROWS OF THE DIE, SOUTH TO NORTH
# Banks and cluster buffers are snapped so that their pins stay on M4 tracks.
proc on_track {master orient y direction} {
  upvar m4_pitch m4_pitch track_offset track_offset
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$mterm getBBox]
  set pin [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin [expr {[$master getHeight] - $pin}]
  }
  return [expr {[snap_$direction [expr {$y + $pin}] $m4_pitch $track_offset] - $pin}]
}

# The outline and the tile rows are those of channels of the target width around a
# band of the strip and the banks. The east pins stay centred on that band.
set south_y $margin_y
set outline_band_y [snap_up [expr {$south_y + $tile_height + $channel_target}] $row_height $south_y]
set outline_bank_y [on_track $bank_master R0 [expr {$outline_band_y + $strip_rows * $row_height}] up]
set outline_band_top [expr {$outline_bank_y + $bank_height}]
set north_y [snap_up [expr {$outline_band_top + $channel_target}] $grid_y]
set die_height [expr {$north_y + $tile_height + $margin_y}]
set east_pin_y [expr {($outline_band_y + $outline_band_top) / 2}]

# BAND
# The channels between the tile rows and the band carry only the wires that cross
# them, on M3 and M5 (channels.tcl closes M2, M4 and M6 there), so four rows
# wide is enough. The rest of the height goes to rows beside the banks, which leave
# only M6 for east-west wires. At the busiest bank about 470 wires cross (the
# readout's stages and lanes, scan, clock trunks, the gap selects), where a 7-row
# strip and M6 over the banks give 300 tracks after the router's 25% reduction, and
# each row adds about 11.5. The spare rows are split evenly between the strip under the banks,
# with the readout, and one over them, where the north tiles' port wires turn.
# Without the rows over the banks those wires entered over the banks themselves and
# global routing kept 155 overflow along the band's north edge.
set band_channel [expr {4 * $row_height}]
set band_y [snap_up [expr {$south_y + $tile_height + $band_channel}] $row_height $south_y]
set band_top [snap_down [expr {$north_y - $band_channel}] $row_height $south_y]
set spare_rows [expr {($band_top - $band_y - $bank_height) / $row_height - $strip_rows}]
set strip_rows [expr {$strip_rows + $spare_rows / 2}]
set bank_y [on_track $bank_master R0 [expr {$band_y + $strip_rows * $row_height}] up]
set bank_top [expr {$bank_y + $bank_height}]

# WEST END
# Two facing pairs of cluster buffers, one for each half of the 256-bit word, so that
# a half's read multiplexer and write data sit in the gap between its two SRAMs. Half
# 1 stands in the north-west corner unflipped (MY, R0) and half 0 in the south-west
# corner flipped (R180, MX), so both halves turn their read data pins to the middle
# of the west end. There, between them, sit ingest, the chain master and the ring
# master, facing the cluster and ring pins on the west edge and the chain ends of
# tiles 0 and 7. Between the pairs and the tiles, a column holds the rest of these
# units at half density, and at least the chain master's output flops, stacked
# along tile 0's chain pins at half density.
set link_width [expr {int(ceil(2.0 * $link_pins * $scan_flop_width * $row_height / $link_span))}]
set west_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^u_(ingest|chain_master|ring_master|cluster_buffer)/} [$inst getName]]} {
    continue
  }
  if {[string match DFF* [$master getName]]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$primary_vt]
  }
  set west_area [expr {$west_area + [$master getWidth] * [$master getHeight]}]
}
set core_height [expr {$north_y + $tile_height - $south_y}]
set pocket [expr {($core_height - 2 * $buffer_height) * (2 * $buffer_width + $bank_gap)}]
set west_width [expr {int(ceil((2.0 * $west_area - $pocket) / $core_height))}]
set link_width [expr {max($link_width, $west_width)}]
set buffer_x [list $margin_x [expr {$margin_x + $buffer_width + $bank_gap}]]
set column_x [snap_up [expr {[lindex $buffer_x 1] + $buffer_width + $link_width}] $grid_x]

# EAST END
# The chain turns here from tile 3 to tile 4, one M5 track for every chain and ring bit,
# with the east turn's flops and the readout's output buffer under the wires.
set east_x [expr {$column_x + 3 * $column_pitch + $tile_width}]
set turn_width [expr {max($link_pins * $m5_pitch, $link_width)}]
set die_width [snap_up [expr {$east_x + $turn_width + $margin_x}] $grid_x]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]] \
  -core_area [list [expr {$margin_x / 1000.0}] [expr {$margin_y / 1000.0}] \
    [expr {($die_width - $margin_x) / 1000.0}] [expr {($die_height - $margin_y) / 1000.0}]]
source $platform_dir/openRoad/make_tracks.tcl
top_parasitics

puts [format "die %.3f x %.3f um, column pitch %.3f um, channels %.3f um between tiles, %.3f and %.3f um to the band" \
  [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}] [expr {$column_pitch / 1000.0}] \
  [expr {$column_channel / 1000.0}] [expr {($band_y - $south_y - $tile_height) / 1000.0}] \
  [expr {($north_y - $band_top) / 1000.0}]]
puts [format "band %.3f um tall (%d rows under the banks, %d over them, %d readout bits a column), bank gap %.3f um" \
  [expr {($band_top - $band_y) / 1000.0}] $strip_rows [expr {($band_top - $bank_top) / $row_height}] $stage_bits \
  [expr {$bank_gap / 1000.0}]]
puts [format "west end %.3f um (logic column %.3f um), east end %.3f um" \
  [expr {$column_x / 1000.0}] [expr {$link_width / 1000.0}] \
  [expr {($die_width - $east_x) / 1000.0}]]

# MACROS
proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set tiles [instances_by_index mtr_tile {^u_tile(\d)$}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column_x + $column * $column_pitch}]
  place_fixed [dict get $tiles $column] R0 $x $north_y
  place_fixed [dict get $tiles [expr {7 - $column}]] R180 $x $south_y
}

for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {$column_x + $column * $column_pitch}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$x0 + [lindex $pair_left $pair]}]
    place_fixed [dict get $banks $column,$pair] MY $left $bank_y
    place_fixed [dict get $banks [expr {7 - $column}],[expr {3 - $pair}]] R0 \
      [expr {$left + $bank_width + $bank_gap}] $bank_y
  }
}

set buffers [instances_by_index fakeram_256x128 {g_pair\[(\d)\]\.g_half\[(\d)\]}]
set north_buffers [on_track $buffer_master MY [expr {$die_height - $margin_y - $buffer_height}] down]
set south_buffers [on_track $buffer_master R180 $margin_y up]
place_fixed [dict get $buffers 0,1] MY [lindex $buffer_x 0] $north_buffers
place_fixed [dict get $buffers 1,1] R0 [lindex $buffer_x 1] $north_buffers
place_fixed [dict get $buffers 0,0] R180 [lindex $buffer_x 0] $south_buffers
place_fixed [dict get $buffers 1,0] MX [lindex $buffer_x 1] $south_buffers

# CHANNELS
# No cell stands in a channel: rows are cut there and the area is blocked for the
# placer.
set channels [list \
  [list $column_x [expr {$south_y + $tile_height}] $east_x $band_y] \
  [list $column_x $band_top $east_x $north_y]]
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$column_x + $column * $column_pitch + $tile_width}]
  set right [expr {$left + $column_channel}]
  lappend channels [list $left $south_y $right [expr {$south_y + $tile_height}]]
  lappend channels [list $left $north_y $right [expr {$north_y + $tile_height}]]
}

proc cut_rows_in {channels} {
  set block [ord::get_db_block]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      set site [$row getSite]
      set step [$site getWidth]
      set name [$row getName]
      set orient [$row getOrient]
      set row_x [$box xMin]
      set row_y [$box yMin]
      set sites [$row getSiteCount]
      odb::dbRow_destroy $row
      set west [expr {($x0 - $row_x) / $step}]
      if {$west > 0} {
        odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west $step
      }
      set first [expr {int(ceil(double($x1 - $row_x) / $step))}]
      if {$first < $sites} {
        odb::dbRow_create $block ${name}_e $site [expr {$row_x + $first * $step}] $row_y $orient \
          HORIZONTAL [expr {$sites - $first}] $step
      }
    }
  }
}
cut_rows_in $channels
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# TAPS
# Rows reach to four sites from a macro and one row from its top and bottom, since the
# gaps between banks are only a few microns wide.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt \
  -halo_width_x [expr {4 * $site_width / 1000.0}] -halo_width_y [expr {$row_height / 1000.0}]

# PINS
# Pins are on M4, every second track like the tile's where there is room. The
# cluster stream, the ring, ring_clk, resets, unit number and scan are on the west
# edge between the cluster buffers, and the visibility stream on the east edge at
# the height of the band, where the readout ends. clk enters on the south edge.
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

# An empty name in the list leaves its track free.
proc place_edge_pins {pins x centre step} {
  upvar m4_pitch m4_pitch track_offset track_offset pin_width pin_width pin_length pin_length
  set span [expr {([llength $pins] - 1) * $step}]
  set y [snap_down [expr {$centre - $span / 2}] $m4_pitch $track_offset]
  foreach pin $pins {
    if {$pin eq ""} {
      set y [expr {$y + $step}]
      continue
    }
    place_pin -pin_name $pin -layer M4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -pin_size [list [expr {$pin_length / 1000.0}] [expr {$pin_width / 1000.0}]] \
      -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set west_pins {}
foreach field {
  ring_in_valid ring_in_data ring_out_valid ring_out_data
  ring_clk ring_rst_n unit_id scan_en scan_in scan_out rst_n
  clu_valid clu_data clu_ready
} {
  lappend west_pins {*}[bus_bits $field] {*}[bus_bits "$field\\\[*"]
}
# ring_clk is routed with the clock trunk's double spacing (cts.tcl), which a neighbour
# pin on the next M4 track breaks: in a route beside run 023 its only 2 markers were
# that spacing at the pin. An empty track on each side of it keeps the rule.
set ring_clk_index [lsearch -exact $west_pins ring_clk]
if {$ring_clk_index < 0} {
  error "floorplan: no ring_clk among the west pins"
}
set west_pins [lreplace $west_pins $ring_clk_index $ring_clk_index {} ring_clk {}]
# The west pins take every track where every second one leaves too little room
# between the cluster buffers.
set west_low [expr {$south_buffers + $buffer_height}]
set west_step [expr {2 * $m4_pitch}]
if {([llength $west_pins] - 1) * $west_step > $north_buffers - $west_low} {
  set west_step $m4_pitch
}
if {([llength $west_pins] - 1) * $west_step > $north_buffers - $west_low} {
  error "floorplan: the west pins do not fit between the cluster buffers"
}
place_edge_pins $west_pins [expr {$pin_length / 2}] [expr {($west_low + $north_buffers) / 2}] $west_step

set east_pins [concat [bus_bits vis_valid] [bus_bits "vis_data\\\[*"] [bus_bits vis_ready]]
place_edge_pins $east_pins [expr {$die_width - $pin_length / 2}] $east_pin_y \
  [expr {2 * $m4_pitch}]

# The core clock enters on M5 at the south edge, in the channel between columns 1 and
# 2, so that its trees start under the middle of the band. From the west edge the
# tile pins were 480 ps away at SS.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set clock_x [snap_down [expr {$column_x + 2 * $column_pitch - $column_channel / 2}] $m5_pitch \
  [lindex [$m5_grid getGridX] 0]]
place_pin -pin_name clk -layer M5 -location [list [expr {$clock_x / 1000.0}] [expr {$pin_length / 2000.0}]] \
  -pin_size [list [expr {$pin_width / 1000.0}] [expr {$pin_length / 1000.0}]] -force_to_die_boundary

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# BANK SPANS FOR THE TILE
# The tile centres its bank b ports on entry b, the x-span of pair b in tile
# coordinates (um). R180 turns the south tiles' bank b ports to pair 3 - b, which is
# the mirror image of pair b.
set spans {}
foreach left $pair_left {
  lappend spans [format "{%.3f %.3f}" [expr {$left / 1000.0}] \
    [expr {($left + 2 * $bank_width + $bank_gap) / 1000.0}]]
}
set channel [open $build/bank_spans.tcl w]
puts $channel "set bank_spans {[join $spans]}"
close $channel
puts "bank spans: [join $spans]"

write_db $build/2_1_floorplan.odb
