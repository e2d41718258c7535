Band floorplan: straight bank-port crossings
============================================

Run 031's pin check failed on the bank-port wires, and on one chain wire::

   bank-port wires off their pins along the band edges, 254 to 318 of the 376 ports of each
   tile, worst 22.259 um (u_tile7 bank_rdata[93]); chain_out_data[203] from tile 5 to tile 6
   jogs 0.155 um

We planned the band as a routing floorplan, from a count of its east-west wires, and judged
the plan at global route with the clock tree in. Every trial below ran the top's own stages
(floorplan, grid, placement, clock tree, global route and its repairs) at 4 threads, from the
same top netlist and on tile views written from a tile's clock-tree database with placement
parasitics, so their timing figures compare with each other and not with sign-off's.

Count
-----

``flow/check/band_tracks.tcl`` reads a global-routed top and counts, at each column boundary
and through the middle of every bank, the guides of M2, M4 and M6 that cross that x in each
channel to the band, in the strips beside the banks and over the banks, by net class. It
sets them against the tracks there that no supply wire, obstruction or macro blocks, less
the router's 25%. On the current floorplan (7 rows under the banks, channels of 5.112 and
6.800 um), at the busiest bank (tile 3's bank 3)::

   south channel  M2 usable   99 used   48   M4 79/57   M6 52/24
   south strip    M2 usable   32 used   44   M4 30/23   M6 22/18
   banks          M6 usable  216 used  209   bank pin 19, bank port 6, clock 6, readout 169, scan 7
   north channel  M2 usable  131 used    4   M4 105/17  M6 70/9

In all, 453 wires cross there, where the band alone gives 300 tracks. About two thirds are
the readout's (the 224-bit stage handed to the next column and the lanes that gather from each
pair), then scan, clock nets and the gap selects. Global routing put 111 mm of horizontal
guide in the two band channels, 69 mm of it the readout's in the south channel, and the
bank-port nets' turns with it (9,017 um; 57 nets over 10 um from their pins, worst 26.4 um).
Run 032's global route, on the routed tile's views, reads the same: 39 nets over 10 um, worst
22.4 um.

Plan
----

The channels to the band carry only crossing wires, so they are closed to M2, M4 and M6 and
narrowed to four rows (1.332 and 1.080 um after the row grid). The tile rows and the outline
stay where they are, and the 42 rows gained go beside the banks, 24 under them and 18 over
them. A row adds about 13 usable tracks, so 42 rows give 691 at a bank against 445 to 474
wires. Each tile puts a bank's 24 read data pins innermost in the group, on the side of the
gap where that bank stands (the tile's west in both rows), and the write side outside. The
clock's opening in the M5 obstruction of its channel is its own track: in run 032's detailed
route, chain wire ``chain_in_data[1739]`` (tile 5's ``chain_out_data[203]``) climbed to M5 four
times between x = 371.4 and 375.2 um, all inside the 4 um opening around ``clk`` at 373.3 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Wire (um)
     - Bank-port nets over 10 / 50 um; worst
     - Setup at SS, hold at FF (ps)
     - Clock tree: delay cells, leaves (ps)
   * - current floorplan
     - 11 extra iterations, no overflow
     - 582,174
     - 57 / 0; 26.4 um
     - +0.1, -34.0
     - 335, 550.1 to 615.0
   * - A: channels closed, 24 and 18 rows
     - 11, no overflow
     - 578,108
     - 0 / 0; 8.9 um
     - -36.1, -48.5
     - 306, 550.4 to 576.1
   * - C: as A with all 42 rows under the banks (as run 020's attempt 4), 20 extra iterations
     - overflow 155 (M6 145), along the band's north edge
     -
     -
     -
     - 352, 550.0 to 577.2
   * - B: A, and read data pins innermost on both sides of the gap
     - 5, no overflow
     - 569,209
     - 1 / 0; 10.1 um
     - -84.3, -61.8
     - 305, 542.6 to 576.8
   * - D: B's placement, the top's trunk buffers in the strip under the banks
     - 6, no overflow
     - 574,022
     - 0 / 0; 8.8 um
     - -29.8 (TNS -366.5, east turn), -64.6
     - 297, 542.5 to 572.6
   * - E: A, and read data pins on their bank's side
     - 11, no overflow
     - 577,293
     - 0 / 0; 8.1 um
     - -31.3, -32.0
     - 380, 551.3 to 580.9

Trial C's congestion report lists its overflow in the channel's top row of global-route cells
and the band's top row, bank-port nets of the north tiles on every column::

   violation type: Horizontal congestion
        srcs: net:bank_write_data\[794\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (635.5500, 122.5500) - (636.1200, 123.1200) on Layer -

With no rows over the banks, those wires enter the band over the banks, where the M5 of the
tiles' pins and the banks' strap pairs leave little room to come down, and only M6 can turn
them. This is the overflow that run 021 met with run 020's attempt 4 and did not trace. With
18 rows over the banks (trial A) it is gone.

In B the read data of a bank sat on both sides of the gap, half of them 4.2 um from their
bank's pins. In E they sit on their own bank's side: median 0.6 um and at most 1.3 um from
the bank's read data pins (7.5 and 8.7 um on the current floorplan). The tile placed with
the new order at +24.2 ps and 57.80% (the tile's floorplan check passes), against +23.8 ps.

E's horizontal guides in the band channels are 226 um in all, in the global-route cells
that the channels share with the rows beside them, where the obstructions hold the wires
out.

The setup miss of A, B and E is the same path, ``vis_ready`` to the readout skid's head gate
enable, which the current floorplan passed by 0.1 ps. The skid's ``out_valid`` flop and the
gate's OR2 stand about 100 um west of the gate in every trial, and the gate's clock arrives
225 to 309 ps ahead of the port's reference register at global route, against 300 ps in the
placement model. Its slack moved with the clock tree's estimate error, not with the band. D
moved the top's trunk buffers into the strip under the banks, where the trunks' guides had
gone anyway, but the legalizer took a tap 30 um away and the east turn's chain outputs then
missed setup by up to 29.8 ps (TNS -366.5 ps), so it is not kept. Hold at FF misses at the readout's column and skid registers
in every trial (-32.0 ps in E against -34.0 ps before), where the top's hold is repaired
after the route.

What is unchecked
-----------------

* Detailed route: the plan is judged at global route only. The channel obstructions keep
  every bank-port wire on a vertical layer across the channel, so the pin check should read
  its wires straight, but the top was not routed.
* The top's cells: global-route repairs added 489 buffers in E (313 on the current
  floorplan), 27,403 cells against 27,009, which with the ECO's 651 would exceed the 28,000 limit.
* Static drop with the new rows, and sign-off timing.
