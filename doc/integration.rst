Diphda-MTR integration notes
============================

Diphda-MTR goes into the GPU as one hard macro, ``mtr_top``, once for each geometry pipe. The
macro carries its eight raster tiles (``mtr_tile``), 32 depth banks and four cluster-buffer
SRAMs inside it, so the integrators place and route one block. It is not signed off, and the
section What is open says what still misses. Every figure below names the run that made it,
and figures that rest on the kit's typical-only SRAM views are estimates.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Size
     - Area
     - Signal layers
     - Supply pins
   * - ``mtr_top``
     - 716.256 x 204.408 um
     - 146,409 um2
     - M1 to M7
     - VDD and VSS on M9
   * - ``mtr_tile``
     - 158.280 x 79.128 um
     - 12,524 um2
     - M1 to M6
     - VDD and VSS on M6

The top's abstract is a block with its origin at the lower left corner. It obstructs M1 to
M9 over the whole outline but a 2.0 um strip along the north edge, so no chip wire crosses the
macro and every signal meets it at a pin on its edge.

Inside the top the floorplan follows the data flow:

* North row: ``u_tile0`` to ``u_tile3`` at R0, west to east. South row: ``u_tile7`` to
  ``u_tile4`` at R180, so that tile ``7 - c`` sits under tile ``c``. The column pitch is
  164.160 um (run 004).
* The band between the rows holds one row of eight banks a column: pair ``k`` holds bank ``k``
  of the north tile and bank ``3 - k`` of the south tile, one bank at MY with its pins east and
  one at R0 with its pins west, with the mux cells of both in the gap between them. The readout
  strip runs under the banks. Its lane ``k`` takes the two banks of pair ``k``, so that no
  read data crosses its column (run 020).
* The west end holds the four cluster-buffer SRAMs, two in each corner with their pins turned
  to the middle, and between them ingest, the chain master, the ring master and every west pin.
  The east end holds the east turn and the readout's output buffer beside the ``vis_`` pins.
* Channels are 5.880 um between tiles (run 004) and 1.332 and 1.080 um between the rows and
  the band (run 033, routed and signed off in run 035; release 1.0 and run 032 were built with
  5.112 and 6.800 um and the band's 7-row strip). They carry placement blockages, so no cell stands in them. The channels between
  tiles also carry routing obstructions on M1, M3 and M5, so that chain and ring wires cross
  them straight, with M5 open only for 0.120 um where ``clk`` enters, the clock wire and its
  double spacing. The channels to the band are closed to M2, M4 and M6, so that every wire
  crosses them on M3 or M5 at its pin's x.
* The band's east-west wires run beside the banks, which leave only M6 over themselves: 24
  rows under the banks (the readout and the south tiles' port logic) and 18 over them (the
  north tiles' port logic). The section Band below derives the height.

The tile is sized from its own synthesized area, not from the banks, because the banks stand
unrotated in the band and four of them span only 33 um:

* The floorplan stage takes the cell area after the scan swap (every flop becomes the scan
  flop of the same drive and flavour) plus the tap cells, and makes the core 58% full.
* Width is twice the height plus 24 nm. Die height and width are 24 nm above a multiple of
  48 nm, so that a copy at R180 keeps the M4 and M5 tracks of a copy at R0 when every tile sits
  on a 48 nm grid.

SLVT cells are 18.4% of the tile's cells and none of the top's (run 026), against 25%. LVT is
the first flavour, so flops are LVT. The tile's clock buffers are SLVT, the top's LVT.


Band
----

The band holds every wire that runs east to west between the tile rows, since the channels
to it are closed to the horizontal layers. We counted those wires on the global routes of a
top with its clock tree (``flow/check/band_tracks.tcl``), at each column boundary and through
the middle of every bank, against the free tracks of M2, M4 and M6 there, after the power grid
and the router's 25% reduction. M7 runs north to south in the kit, so it adds none.

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires crossing
     - Tracks, 7-row strip and 5.1 and 6.8 um channels
     - Tracks, 24 and 18 rows and 1.3 and 1.1 um channels
   * - column boundary (no bank)
     - 290 to 340
     - 1,289 in the band, 545 in the channels
     - 1,694, channels closed
   * - busiest bank (tile 3's bank 3)
     - 445 to 474
     - 300 in the band (M6 over the bank 216), 536 in the channels
     - 691 (M6 over the bank 210), channels closed

About two thirds of the wires at a bank are the readout's (the 224-bit stage that passes to
the next column and the lanes that gather from each pair), then scan (20 to 100), clock nets
(20 to 45, the double-spaced trunks counted twice) and the gap multiplexers' selects (about
35). With 5.1 and 6.8 um channels open, global routing put about 111 mm of horizontal wire in
them, 69 mm of it the readout's in the south channel, and bank-port nets took their turns
there too. On the new floorplan the band gives 691 usable tracks at the busiest bank, 210 of them on
M6 over the bank, so each of the 42 rows beside the banks adds about 11.5 once the rails and
the router's reduction are taken off. The 474 wires counted there on the old floorplan need at
least 24 such rows, and 41 to stay under 70% of the tracks. Between the frozen tile rows
there are 13.83 um besides the banks, and channels of 1.332 and 1.080 um leave 42 rows. They
are split 24 under the banks and 18 over them. With all 42 under the banks, the north tiles'
port wires entered the band over the banks, where M6 alone turns them, and global routing
kept 155 overflow along the band's north edge after 20 extra iterations. On the new
floorplan's global route (run 033, trial E) the busiest bank is crossed by 217 guides under
the banks against 277 usable tracks (78%), 181 on M6 over the bank against 210 (86%) and 44
over the banks against 204, so M6 over the banks has the least room left. Run 035 routed
this floorplan with no router marker, and every bank-port, chain and ring wire lies on its
pin's track across its channel.

Pins
----

Every signal pin of the top is a 0.192 x 0.024 um rectangle on the die edge, on a track of its
layer. The bits of a bus run from bit 0 in the south to the highest bit in the north. Figures
are from the top's abstract (run 015), which the floorplan script's placement gives in every
build.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position
     - Pitch
   * - Configuration ring in
     - ``ring_in_valid``, ``ring_in_data[46:0]``
     - west
     - M4
     - y = 93.264 to 95.544 um
     - 0.048 um
   * - Configuration ring out
     - ``ring_out_valid``, ``ring_out_data[46:0]``
     - west
     - M4
     - y = 95.568 to 97.848 um
     - 0.048 um
   * - Ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - west
     - M4
     - y = 97.872 and 97.920 um
     - 0.048 um
   * - Unit number
     - ``unit_id[3:0]``
     - west
     - M4
     - y = 97.968 to 98.136 um
     - 0.048 um
   * - Scan
     - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - west
     - M4
     - y = 98.160 to 98.664 um
     - 0.048 um
   * - Core reset
     - ``rst_n``
     - west
     - M4
     - y = 98.688 um
     -
   * - Cluster stream
     - ``clu_valid``, ``clu_data[255:0]``, ``clu_ready``
     - west
     - M4
     - y = 98.736 to 111.096 um
     - 0.048 um
   * - Visibility stream
     - ``vis_valid``, ``vis_data[255:0]``, ``vis_ready``
     - east
     - M4
     - y = 88.992 to 113.688 um
     - 0.096 um
   * - Core clock
     - ``clk``
     - south
     - M5
     - x = 373.296 to 373.320 um
     -
   * - Supplies
     - ``VSS``, ``VDD``
     - over the die
     - M9
     - 66 stripes each, 1.6 um wide, y = 2.151 to 202.239 um, the first VSS at x = 4.496 um
       and the first VDD at x = 7.696 um
     - 10.8 um

The 372 west pins sit between the cluster-buffer SRAMs on every M4 track, because every second
track leaves too little room there. The east pins take every second track, centred on the band,
where the readout ends. ``clk`` enters in the channel between columns 1 and 2, under the middle
of the band, where both clock trees start (section Clocks).

Inside, the tile's chain and ring pins are on M4 at every second track, with each east pin at
the height of its west partner, so a tile's east edge meets its successor's west edge in both
rows for any bit order. Its bank ports are on M5 at every second track on the south edge, one
group a bank centred on the bank pair that serves it, with 30 pin slots free at the centre of
each group, where the band's M5 supply pair runs. In each group the 24 read data pins sit
innermost on the tile's west side of the centre, which is the side of the gap where its bank
stands in either row, so they lie within 1.3 um of the bank's read data pins. The write
enable, write address and 16 write data bits take the rest of the west half, and the read
enable, read address and 40 write data bits the east half. ``clk``, ``rst_n``, ``tile_id``,
``bank_done``, ``bank_grant`` and scan sit in the middle of the south edge.

Port budgets of the top
-----------------------

The budgets are the specification's targets. The binning stage, across the GPU, takes 650 ps
of each cycle on the cluster stream, the adjacent tile buffer 400 ps on the visibility stream,
and the ring 5 ns of its 10 ns period. The top's limits hold these figures and its SDC sets
them as input and output delays. The rest of the cycle, less the 30 ps setup uncertainty, is
the macro's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Left inside the macro
   * - ``clu_valid``, ``clu_data``
     - func
     - ``clk``
     - 0, 650 ps
     -
     - 320 ps
   * - ``clu_ready``
     - func
     - ``clk``
     -
     - 0, 650 ps
     - 320 ps
   * - ``vis_ready``
     - func
     - ``clk``
     - 0, 400 ps
     -
     - 570 ps
   * - ``vis_valid``, ``vis_data``
     - func
     - ``clk``
     -
     - 0, 400 ps
     - 570 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``unit_id``
     - func
     - ``ring_clk``
     - 0, 5 ns
     -
     - 4.97 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - func
     - ``ring_clk``
     -
     - 0, 5 ns
     - 4.97 ns
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - func
     - ``clk``
     - 0, 500 ps
     - 0, 500 ps
     - idle in this mode
   * - ``scan_in[4]``, ``scan_out[4]``
     - func
     - ``ring_clk``
     - 0, 5 ns
     - 0, 5 ns
     - idle in this mode
   * - every port
     - shift
     - ``clk`` or ``ring_clk``, both 10 ns
     - 0, 5 ns
     - 0, 5 ns
     - 4.97 ns

``unit_id`` is a static strap that only the ring side reads, so it is timed as a ring input.
In shift mode the tester takes half of the 10 ns period at every port. The budgets assume a
``BUFx4_ASAP7_75t_L`` driving every input, the clock pins included, and 10 fF on every port.

A delay counts from the mean clock arrival at the macro's registers, not from the ``clk`` pin.
The SDC reads that arrival from the layout when it is loaded, and sign-off judges the ports the
same way. At SS the 747 port registers of run 026's top had a mean arrival of 478.8 ps after
the ``clk`` pin (375.9 ps at TT, 316.8 ps at FF). The top's Liberty
views give every port's setup, hold and clock-to-output from the ``clk`` pin with this tree
inside them, so chip timing on those views needs no separate latency figure. Each output has
one clock-to-output table a view. In the slow and typical views it is the latest arrival at
the port, with the macro's own 5% late derate inside, for setup. In the fast view it is the
earliest arrival without the macro's global early derate, for hold at FF: the timing of the
level above derates it early once, as it derates every cell. Setup at FF through the fast view
therefore reads the outputs early; setup binds at SS. The tile's views, which the top holds,
are made the same way. The minimum
delays of 0 mean that a driver outside must hold its value until the macro's mean register
arrival, and that the macro's outputs change no earlier than that.

Sign-off also keeps the port registers within 50 ps of their mean. On run 026's top the
farthest was 19.5 ps from it at SS, 21.7 ps at TT and 24.8 ps at FF.

The reset pins are asynchronous. Each reaches only the first flop of its two-flop synchronizer,
on a path bounded to 1 ns from the pin without clock latency and without a hold check.

Port budgets of the tile
------------------------

Chain and ring hop between neighbours in one cycle with no cell in the channel. We split the
hop so that the two tiles' budgets add up to the period: the sending tile has 240 ps from its
clock to its east pin, and the receiving tile takes the data 240 ps after its own clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Delay outside the tile, max
     - Min
     - Left inside the tile, less 30 ps uncertainty
   * - ``chain_out_*``, ``ring_out_*``
     - 760 ps
     - 0 ps
     - 210 ps, clock to east pin
   * - ``chain_in_*``, ``ring_in_*``
     - 240 ps
     - -20 ps
     - 730 ps, west pin to flop with its setup

In flat timing the hop takes the sender's 210 ps, about 10 ps in the 10 um channel, up to
15 ps between the two tiles' clocks, the receiver's 730 ps and the 30 ps uncertainty once:
995 ps. The uncertainty is counted in both tiles' checks, and that second 30 ps covers the
channel and the clock difference. On run 014's tile the east outputs took 175 ps from clock to
pin and the west inputs 311 ps to their flops, both at SS. For hold, the neighbour's data may
arrive up to 20 ps before the tile's clock, so the minimum input delay is -20 ps and the tile
pads its own inputs. The minimum output delay of 0 ps keeps each output 8 ps (the hold
uncertainty) after the tile's clock, and -20 ps lies below what the sender then gives less the
15 ps between the clocks.

Bank ports follow the resolver's budget (the specification, section Resolver). The tile's
budget and the top's path outside it add up to the period on every port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the tile
     - Inside the tile, less 30 ps uncertainty
   * - ``bank_raddr``, ``bank_ren``, ``bank_waddr``, ``bank_wen``, ``bank_wdata``
     - 600 ps: channel, the top's mux and hold buffers, the wire over the bank and its setup
     - 370 ps, clock to pin
   * - ``bank_rdata``
     - 700 ps: the 218 ps access (240 ps with the 10% derate of a typical-only view), the wire
       over the bank and the channel
     - 270 ps, pin to flop with its setup
   * - ``bank_grant``, ``rst_n``, ``tile_id``
     - 300 ps: a register at the top and the band
     - 670 ps
   * - ``bank_done``
     - 300 ps: the band to a register at the top
     - 670 ps

The flat timing check holds each path across the boundary to the period with both levels'
layouts, so it shows the top's part within what the tile's budget leaves it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Sinks
     - Arrival at SS
     - Arrival at FF
   * - ``clk``
     - south edge, M5
     - 1.0 ns, 10 ns in shift mode
     - every register and SRAM clock pin, the tiles' flops included
     - 408.5 to 538.3 ps (run 026)
     - 263.5 to 361.6 ps (run 026)
   * - ``ring_clk``
     - west edge, M4
     - 10 ns, asynchronous to ``clk``
     - the 320 flops of the ring master's ring side
     - 152.4 to 168.7 ps (run 026)
     - 85.2 to 95.7 ps (run 026)

The arrivals are the project's own clock-tree check on run 026, flat over both levels with
every copy's sign-off parasitics. The latest ``clk`` sink is a readout flop, 538.3 ps after
the pin at SS against the specification's 595 ps. The earliest are the banks, which the plan
clocks ahead of the tile flops that feed them (at least 23.8 ps at SS and 27.1 ps at FF), so
the skew across the hierarchy is 129.8 ps at SS against 100 ps, which stays open, and 98.1 ps
at FF. At FF the registers of tile 1 and tile 2 are 24.1 ps apart, tile 3 and the east turn
33.2 ps and the east turn and tile 4 34.3 ps, against 15 ps; the other seven hops are within
10.1 ps. ``ring_clk`` skew is 16.3 ps at SS.

The two clocks meet only in the ring master. Every path between them ends on a two-flop
synchronizer (the reset request and acknowledgement levels and the Gray write pointers of the
two four-entry FIFOs) or reads FIFO storage behind a synchronized pointer. The constraints bound
each such path to 1 ns without clock latency and give it no hold check, so the chip needs no
phase relation between the two clocks. Both clocks must run while either reset is asserted.

The core clock's two trees are hand-placed from the pin, each with a BUFx24 root at the band's
lower edge and a BUFx24 for each half of the die:

* The tile tree has one buffer for each column, which drives both tile pins of that column.
  The four columns see equal wire, so adjacent tiles differ only by their own trees.
* Each column's eight banks hang on a branch of the column net: hold-buffer delay cells, a
  driver and one buffer for each bank, with delay cells of its own where it needs them. Each
  bank aims 25 ps ahead of the earliest tile register that drives it, which the tile's view
  stage measures behind the tile's clk pin and writes beside its Liberty view.
* The top tree has six taps (west end, the four columns, east end) for the top's flops and
  the cluster-buffer SRAMs, each SRAM with a buffer beside its clock pin. Clock gates within
  40 um of each other share a buffer beside them, fed from their half. The tree builder builds
  the trees below the taps, below every clock gate and for ``ring_clk``.
* After the trees are built, a leaf later than the tile view's latest flop takes its input one
  level up, and every earlier leaf gets delay cells until it ends within 30 ps below that
  flop. A clock gate whose leaves are all early gets the delay at its own clock pin.
* Every hand-built clock net carries a double-spacing rule, because global routing gives the
  clock layers (M5 to M7) only to clock nets with a non-default rule (run 018).
* On the routed top, the ECO balances the registers at the ends of the chain and ring (the
  chain and ring masters, the east turn) against the tile views that the top holds: the
  tile writes, at FF, the mean clock arrival behind its clk pin of its west capture and east
  launch registers, and while a hop with top registers at one end is over 10 ps, the clock
  gate with most of the early group's registers gets a delay cell at its clock pin. A cell
  goes in only while every port register stays within 47 ps of the registers' mean at SS and
  FF, and the ingest skid's gates, whose input registers clock earliest, take a BUFx2 each
  when they fall over 40 ps ahead of that mean at SS. The ECO's hold repair then reads the
  channels into those registers through the tiles' fast views, whose clock-to-output is each
  output's earliest arrival (section Port budgets of the top), and so repairs them within
  3 to 5 ps of what flat timing reads (run 047).

The tree builder alone is not used, because it puts the tiles and the memories on one macro
tree with the clock gates and balances the register tree against it: a first run clocked the
top's flops between 467 and 1,108 ps at SS (run 006). The tile's own tree is built of SLVT
buffers. The tile's sign-off reads a clock latency of 246.7 ps at SS, 186.5 ps at TT and
153.1 ps at FF, with 53.6 ps of skew (runs 021, 025 and 026). A balance of the tile's register groups across its
clock gates after the tree builder (run 034) took their spread on global routes from 53.4 to
28.9 ps at SS, but cost setup and is not in the flow. Inside the tile the scan stitch keeps the flops of one gated clock
together, so that a scan link rarely joins two clock gates' trees (run 005).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Resets
     - Shortest stay in reset
     - Forced after the pin is low for
   * - ``rst_n``
     - west edge, M4
     - ingest, cluster buffers, chain master, east turn, readout, the ring master's core side
       and all eight tiles
     - 8 ``clk`` cycles
     - 64 ``clk`` cycles
   * - ``ring_rst_n``
     - west edge, M4
     - the ring master's ring side
     - 2 ``ring_clk`` cycles
     - 8 ``ring_clk`` cycles

Both resets are active low and asynchronous at the pins, and each is synchronized by two flops
into its own domain. Neither domain enters reset until the other has acknowledged, so a reset
of one domain alone leaves the other consistent. The specification, section Clocks, resets
and modes, gives the handshake step by step. Seen from outside:

* A core reset alone stops the cluster stream. ``clu_ready`` can still accept a beat on the
  first four ``clk`` edges after ``rst_n`` falls, and such a beat is lost with the rest of the
  core's state. While the core is in reset the ring side passes this unit's requests on
  unchanged, so the ring keeps serving the other units. Requests that the ring side accepted
  before are lost without a response. After release the readout clears the banks in 64 cycles,
  and every tile's ``CONFIG`` is back at its reset value.
* A ring reset alone drops every word that reaches this unit's ring port, other units' words
  included, from the third ``ring_clk`` edge after ``ring_rst_n`` falls until the ring side
  leaves reset, so ``ring_out_valid`` is low from the fourth. Requests accepted before it get no response, although one that has already
  entered the internal ring still acts on its register. Clusters and readout go on.

We sequence them as follows:

1. At power-up, and after scan shift, both resets are held low together for at least 200 ns
   with both clocks running. The reset handshake registers have no reset of their own, and this
   long reset sets them. The two resets may be released in either order.
2. Later, either reset may be asserted alone at any time, for at least three cycles of its own
   clock, with both clocks running.
3. Because a ring reset drops the words that pass the unit, the ring resets of all units on one
   ring are asserted together, or the senders hold their traffic until every unit's ring side
   is out of reset.
4. After a core reset, requests for this unit come back untaken until the core is out of
   reset. Once they are taken, software writes each tile's ``CONFIG`` before it sends the
   frame's first cluster (the interface document, section Registers).

Power
-----

.. list-table::
   :header-rows: 1

   * - Grid
     - Layers and straps
   * - tile
     - M1 and M2 rails (0.018 um) on every row, M5 strap pairs of 0.12 um and M6 strap pairs of
       0.288 um, both every 5.4 um. The M6 straps are the tile's supply pins.
   * - top
     - M1 and M2 rails on every row, M5 strap pairs of 0.12 um a quarter column (41.04 um)
       apart at the channels and between the bank pairs, M6 pairs of 0.288 um every 10.8 um,
       M7 pairs of 0.544 um every 5.4 um across the whole die (over the tiles' M6 pins), and an
       M8 and M9 mesh of 1.6 um pairs every 10.8 um. The M9 stripes are the supply pins.
   * - over each bank
     - four M5 strap pairs of 0.408 um on the bank's outer side, reaching its M4 supply stripes,
       and M6 pairs every 2.16 um up to the top's M7
   * - over each cluster-buffer SRAM
     - M5 strap pairs of 0.12 um every 5.4 um

M8 and M9 carry power only. The tile routes signals on M1 to M6 and the top on M1 to M7. The
only supply pins of the macro are its M9 stripes (section Pins), and the macro has one voltage
domain.

The 2% static drop of each rail is divided between the levels, because their drops add: 0.5%
in a tile and 1.5% at the top, as the limits of the two levels give them. The check takes each
bank at its Liberty clock-pin energy plus the 0.6 mW that the limits add, about 6 mW a bank,
and each cluster-buffer SRAM at its Liberty figure plus 1.5 mW. Those views are typical only, so
the drop is an estimate. The check runs with ideal supplies at the pins, so the chip's own
grid adds its drop to these figures.

.. list-table::
   :header-rows: 1

   * - Part
     - Limit
     - VDD
     - VSS
     - Run
   * - tile
     - 0.5%
     - 0.23%
     - 0.25%
     - 026 (as 021 and 025)
   * - top
     - 1.5%
     - 1.07%, 7.49 mV at bank ``g_tile[1].g_bank[1]``
     - 1.04%, 7.28 mV at bank ``g_tile[4].g_bank[2]``
     - 026
   * - both levels added
     - 2%
     - 1.30%
     - 1.29%
     - 026

The top's grid carries an M5 strap pair on the centre of every bank pair, across the band, in
the gap that the tile's port pins leave there (since run 024); without it run 023 read 1.76%
on VSS in the row under bank ``g_tile[4].g_bank[0]``, whose rail reached M5 only 19 um apart.

Power on the workload, at TT with the bench's activity, from the sign-off command's power
check of run 025:

.. list-table::
   :header-rows: 1

   * - Part
     - Clock network
     - Registers
     - Logic
     - Macros
     - Total
   * - tile
     - 4.67 mW
     - 3.21 mW
     - 1.88 mW
     - none
     - 9.75 mW (leakage 0.19 within it)
   * - top with its tiles
     - 4.49 mW, the top's own tree
     - 1.83 mW, the top's own flops
     - 0.56 mW, the top's own logic
     - 290.87 mW: the eight tiles at 9.753 mW each (78.0 mW) and the 32 banks and four
       cluster-buffer SRAMs at their Liberty figures and the limits' estimates
     - 297.75 mW (leakage 4.66 within it)

Run 026's sign-off gave the top 297.81 mW on the same workload, and the tile the same
9.75 mW. Its split by group was not worked out again.

The macros' share rests on the SRAM views' typical-only figures and the limits' added
estimates, so the top's total is an estimate; the tiles' and the top's own figures come from
their routed netlists and parasitics.

Keep-outs and halos
-------------------

* The top's abstract blocks M1 to M9 over its outline but a 2.0 um strip along the north
  edge. The chip places no cell and routes no wire inside the outline, and reaches every signal
  pin at the edge (each pin is 0.192 um deep).
* The macro sets no halo of its own. Its cell rows start 1.296 um inside the west and east
  edges and 2.16 um inside the south and north edges.
* Inside the top, the channels between tiles and between the rows and the band are placement
  blockages with their rows cut, so they hold no cell. Around every bank and cluster-buffer
  SRAM the cell rows stop four sites (0.216 um) from its sides and one row (0.27 um) from its
  top and bottom. The halo is this small because the gaps between banks are only a few microns
  wide.

Scan
----

Every flop is swapped to the scan flop of its drive after the floorplan and stitched by
location after global placement. The top has four core chains on ``clk`` and one ring chain on
``ring_clk``. A core chain runs through tiles 0 to 7 and then through the top's own flops, so
that every tile's ``scan_in`` keeps its RTL connection. Each chain is a plain delay: ``scan_out``
gives ``scan_in`` back, not inverted, after as many shift cycles as the chain has flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - Made of
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 15,574
     - 1,843 in each tile, then 830 of the top's
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 15,573
     - 1,843 in each tile, then 829 of the top's
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 15,573
     - 1,843 in each tile, then 829 of the top's
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 15,581
     - 1,844 in each tile, then 829 of the top's
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``ring_clk``
     - 320
     - the ring master's ring side

The lengths are those that the scan shift check on run 026's netlists shifted through, at
10 ns with ``scan_en`` at 1 and both resets released. Chains shift at 100 MHz in mode
``shift``, in which every clock gate passes the clock, since each gate's test enable is on
``scan_en``. No chain ends on a synchronizer, and each of the top's chains ends on a flop with a
reset, so that ``scan_out`` is known after reset in functional mode. The scan ports sit on the
west edge with the other west pins.

What is open
------------

The layout of ``main`` is run 047: run 046's clean build of commit 445ccda from an empty
build folder through the top's detailed route, then the top's ECO, ECO route and final stages
of commit d63b2fc, whose tile fast view gives each output's earliest clock to output (section
Port budgets of the top), on which the top's ECO repairs hold. The ECO route keeps wires off
the M3 tracks beside the tiles' west and east edges, and the ECO balances the top's end
registers against the tile views that the top holds (section Clocks). Its tile repeats run
044's figures. It carries the cluster-buffer mend, the SRAM hold derate and the issue queue
mend, which release 1.0 (run 026, which most figures above describe) does not. The sign-off
command passes both levels in run 047: at the top setup +19.8 ps at SS, hold +8.3 ps at FF,
port skew at most 30.1 ps, clock pin slew at most 59.0 ps at TT (limit 60), the worst slew
297.5 ps, no router marker, drc and lvs; the tile +5.9 ps and +5.2 ps.

Every one of the project's own checks passes in run 047. Flat timing closes in both modes at
SS and FF, the channels into the top's end registers at +14.8 ps (tile 7 to the ring master)
and +12.5 ps (tile 3 to the east turn) at FF. Every neighbour hop is within 11.2 ps at FF (the
chain and ring masters to tile 0 -0.4 ps, tile 7 back to them +0.3 ps, the east turn's hops
+1.4 and +0.8 ps), and skew across the hierarchy (95.3 ps at SS), insertion, the bank clocks,
the pins and the channels pass. That layout went on from run 046's build at the top's ECO;
one ``make signoff`` of ``main`` from a clean checkout, which the requirements ask for, has not
been run, and no release has been made of ``main``.

Some mutants survive the bench at the top (each argued in the run records), and the tile is
about 1.9 times its planned cell count, set by its multipliers.
