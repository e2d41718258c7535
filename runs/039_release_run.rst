Run 039: main's flow in a clean build; the tile signs off again, the top does not
=================================================================================

Run 039 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 8b4cf51 (the flow files of
164e3f1: run 037's flow with the ECO's global route) in a clean clone with an empty build
folder, at the Makefile's thread counts (8 for each level's flow, 6 for the tile's sign-off,
8 for the top's), started at 09:25 UTC as release 1.1's second release run. The machine is
the one of runs 035 and 037: 15 cores of an Intel Xeon at 2.60 GHz (family 6, model 106,
with AVX-512) and 47 GB. Beside it ran, each at a pinned thread count: an ECO route of run
037's kept top at 4 threads (09:25 to 10:56, stopped), the hold study below at 2 threads,
the tile's release bars at 3 cores (10:46 to 11:45) and the test of the large-net route at 6
threads (about 11:00 to 12:25).

Result
------

Not a release. The tile passed the sign-off command with and without the release bars. The
top failed it on three items (SIGNOFF FAIL, 26 passed; failed: slack, clocks, routing):

* slack: setup -5.442 ps at SS on one endpoint of 13,539, ``clu_data[240]`` into
  ``u_ingest/u_skid/out_data[240]``, whose input path carries three of the ECO's hold
  buffers;
* clocks: port skew 73.6 ps at SS against 50 ps (69.3 at TT, 67.4 at FF), the readout
  skid's ``out_data[42]`` clocked at 557.1 ps against the port registers' mean of 483.5 ps,
  107 of 747 port registers over;
* routing: one V2 cut short at (153.477, 89.100) um, net ``u_readout/_4774_``, against the
  via keep-out strip along the south edge of bank ``g_tile[7].g_bank[1]``; the same marker
  that the detailed route left in run 037.

So the flow on ``main`` does not sign off the top, and release 1.1 was not cut. Every figure
of the top up to its ECO route equals run 037's.

Tile
----

Byte for byte run 037's tile: the SHA-256 digests of ``3_place.odb``, ``5_2_route.odb``,
``6_final.odb``, ``mtr_tile.lef`` and the three Liberty views equal those in run 037's
record, and so does the tile's routed picture (``runs/037_tile_route.png``). Its flow took 48
min (09:25 to 10:13), with nothing else running; 61 min in run 037 beside other sessions.

* Sign-off, 6 cores, beside the top's flow (10:13 to 10:27): SIGNOFF PASS, 27 passed; setup +13.292 ps at SS,
  hold +5.055 ps at FF, 10.054 mW, 30,892 timed endpoints, as in run 037.
* Release bars: ``signoff run signoff/mtr_tile.toml --release -j 3`` with an output folder of
  its own on the same build, against the tile row that the ``--record`` run wrote into the
  clone's ``runs/signoff.csv``: SIGNOFF PASS, 28 passed, the record check's 17 items
  included.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 039
     - Wall time
   * - floorplan, grid, scan, placement
     - as run 037
     - 3 min (10:13 to 10:16)
   * - clock tree
     - as run 037: tile pins 313.7 ps, banks -2.2 to +10.9 ps off their aims, 404 delay
       cells, leaves 547.5 to 578.5 ps on placement estimates, 26,717 cells
     - 3.5 min
   * - global route
     - as run 037: setup -64.55 ps at SS, hold -85.32 ps at FF, no overflow, 26,446 cells
     - 8.5 min
   * - detailed route
     - as run 037: markers 14,404, 2,777, 2,131, 270, 70, 44, 39, 39, 3, then 1 to the
       20th iteration; 26.9 GB at its peak
     - 2 h 4 min (10:28 to 12:32)
   * - ECO
     - as run 037 with commit 164e3f1: before the repairs setup +6.79 ps at SS, hold
       -70.88 ps at FF over 1,316 endpoints (15 ps margin); 1,970 cells added, 4 resized,
       3,604 nets to route again; the 957 clock nets as before
     - 3 min
   * - ECO route
     - try 1 stopped on DRT-1231 at ``u_ring_master/u_request_fifo/g_entry[1].word[32]``'s SE
       pin, try 2 at ``u_chain_master/slots_free[7]``'s SE pin (iteration 2), try 3 ran
       through: markers 7,424, 1,729, 1,498, 88, 6, 5, 5, then 1; 30,918 nets left alone
       kept their wires, the router moved 824
     - 3 + 33 + 45 min (12:35 to 13:57)
   * - final, GDS, picture, views
     - 28,372 cells placed (the sign-off's count)
     - 2 min (to 13:59)
   * - sign-off, 8 cores, with the layout checks beside it
     - SIGNOFF FAIL (above); setup -5.442 ps at SS, hold +8.31 ps at FF (+15.65 at SS,
       +18.92 at TT), port skew 73.6 ps, clock-pin slew at most 45.4 ps, static drop
       1.134% (VSS), drc 0 markers (303 of 1,512 windows), lvs, power 300.29 mW, bench,
       gate simulation, equivalence, coverage 100.0% and 99.5%, mutants 90% and 85%
     - 13:59 to 14:31 (drc 32 min of it)

The make ran from 09:25 to 14:47 (5 h 22 min), its flat-timing sessions last. The top's ECO route took one try of 45
min in the end; its two stops cost 37 min.

Own checks (run 039): scan shift, four-state, pins (every chain, ring and bank-port wire at
0.000 um), channels, utilization and SLVT pass; the added static drop passes (VDD 1.351%,
VSS 1.526% over both levels, against 2%); flat timing fails in the functional session at SS
on the same input path as sign-off (-5.4 ps; hold +15.7 ps), and the clock tree fails:

* skew 130.7 ps at SS and 121.4 ps at FF (limit 100), from bank
  ``g_tile[0].g_bank[3]``'s write clock (426.4 ps at SS) to the readout skid's
  ``out_data[42]`` (557.1 ps);
* hops at FF: tile 1 to tile 2 +27.7 ps, tile 3 to the east turn -15.2 ps, the east turn to
  tile 4 +21.4 ps and tile 5 to tile 6 -15.0 ps miss 15 ps; the other six pass;
* insertion 557.1 ps at SS (limit 595) and every bank ahead of its tile registers (least
  14.5 ps at SS, 24.8 ps at FF) pass.

Clock arrivals by part (the check's ``parts.txt``, on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - each tile's registers behind its clk pin
     - 214.2 to 246.6 ps, spread 32.4 ps
     - 137.3 to 165.8 ps, spread 28.5 ps
   * - the eight tile clk pins
     - 238.7 ps (tile 0) to 263.6 ps (tiles 2 and 5), 24.9 ps
     - 159.3 to 181.2 ps, 21.9 ps
   * - all tile registers
     - 452.9 to 510.3 ps, 57.4 ps
     - 296.6 to 347.0 ps, 50.4 ps
   * - banks (read and write clocks)
     - 426.4 to 475.0 ps, 48.6 ps
     - 265.5 to 300.2 ps, 34.7 ps
   * - the top's own clock pins
     - 438.8 ps (a cluster-buffer SRAM) to 557.1 ps (the readout skid), 118.4 ps
     - 291.4 to 386.9 ps, 95.5 ps

The tiles in the middle of each row (2 to 5) get their clock 21 to 25 ps after the tiles at
the ends (0, 1, 6, 7), and the top's own pins spread over 118 ps, the readout skid last.

Worst paths of the top are in ``runs/039_worst_paths.txt`` and its routed layout in
``runs/039_top_route.png``.

Where the hold buffers go
-------------------------

A study on run 037's routed top (the same database as run 039's, read at FF with the ECO's
extracted parasitics, 2 threads) sorted the 850 endpoints with negative hold slack before the
ECO (1,316 with its 15 ps margin):

* 440 cluster-stream inputs into the ingest skid, worst -26.2 ps (``clu_data[55]``): the
  skid's registers are clocked at 324.8 ps, the port delay counts from the reference register
  at 286.1 ps;
* 292 paths from the readout's column registers into the readout skid's ``out_data``, worst
  -30.9 ps: the skid's gated tree reaches ``out_data[175]`` at 412.9 ps, the column register
  at 285.1 ps;
* 118 scan links, worst -70.9 ps into the chain master's ``chain_data[162]`` (clocked at
  411.9 ps against 276.3 ps at ``reads_left[1]``), and from the ingest skid, the ring bridge
  and the east turn into the chain master and the readout skid.

So the hold repair's 1,970 cells follow the top's own leaves that land late on their routes
(run 038: the readout skid's gated tree and long nets above the leaves balanced on
placement estimates). The three hold buffers on ``clu_data[240]``'s input path are what sign-off's one setup
miss carries, and the readout skid's late tree is what its port skew reads.

The ECO route's stops
---------------------

The two pins that stopped the ECO route's tries in run 039 are the two that stopped the
4-thread route of run 037's kept top before it was stopped. Both flops lie on scan enable
nets of 66 and 69 pins (driven by BUFx24 slew buffers), kept with their wires, and no cell
that the ECO placed or moved lies within 2 um of either flop. Commit dfb1425 routes again
from their guides, at the top only, every net that the repairs left alone and that reaches a
scan enable pin or has 20 pins or more (302 nets on this database), clock nets excepted.
Tested on run 037's kept top at 6 threads: one try, 1 h 25 min, markers 12,453, 2,283, 1,727,
53, 25, 25, 2, 2, then 1 (the same V2 marker), 30,525 nets left alone kept their wires and the
router moved 917, hold after the route -4.46 ps at FF on placement estimates. It removes
the stops, not the time: run 039's three tries took 82 min at 8 threads. The flow files that
run 039 read are those before this commit.

The figures that the ``--record`` run wrote were not committed: ``runs/signoff.csv`` keeps run
035's, the last build that passed the sign-off command at both levels.

Corrections to earlier records
------------------------------

The top's placed cells were judged against 28,000 in runs 021 to 037. The sign-off command's
size check counts the synthesised netlist, buffers and ties aside, against 1.5 times the
28,000 that the locked limits give (16,078 of 42,000 in run 035 and in this run). Run 039's
28,372 placed cells pass sign-off's size check; run 037's ECO was stopped on that reading
(run 037's record is corrected).

What this run decided
---------------------

* The flow on ``main`` builds the same databases on this machine in a clean build: the
  tile byte for byte, the top figure for figure up to its ECO route.
* The top's tree of run 036 fails sign-off on the routed top: port skew 73.6 ps and one
  setup path behind hold buffers, both from the top's own leaves that land late on their
  routes. Release 1.0's tree (run 035) passed port skew at 48.4 ps. The next attempt changes
  the top's tree itself (balance on global routes, the readout skid's gated tree, the
  trunk's layers), judged at global route by the own check's parts and by hold before the
  ECO.
* The band-edge V2 marker of ``u_readout/_4774_`` comes from the detailed route and stays
  through the ECO route; its net runs from a cell west of bank ``g_tile[7].g_bank[1]`` to one
  in the row under it. Not fixed.
