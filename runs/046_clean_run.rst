Run 046: a clean build of main, and the tile-edge marker
=========================================================

A clean ``make signoff`` of commit 445ccda fails sign-off's routing check at the top on one
item: M2 spacing between ``u_tile0`` and net ``u_ring_master/u_bridge/_063_`` at (47.945,
127.935) um. Run 046 builds that commit from an empty build folder, finds where the marker
comes from, mends it in the ECO route (commit 57b65f7) and takes the top from its ECO to
sign-off with the mend.

Machine and build
-----------------

A 15-core AMD EPYC (family 25, model 1) with 47 GB, Debian 13.6, at the Makefile's thread
counts (8 for the flows, 6 for the tile's sign-off), in a clone of commit 445ccda with an
empty build folder, started 03:43 UTC as ``make signoff``.

* The tile: synthesis to views 03:43 to 05:04 (detailed route 28.5 min, ECO route in two
  tries, 6 and 14 min: the first stopped on DRT-1231 at ``u_ring_node/gap_count[10]``'s SE pin,
  as in run 044). Its sign-off beside the top's flow: SIGNOFF PASS, 28 passed, with run 044's
  figures to the last digit: setup +5.862 ps at SS, hold +5.199 ps at FF, 10.327 mW, 30,896
  timed endpoints.
* The top: synthesis to detailed route 05:04 to 07:30 (global route 12 min, detailed route
  2 h 7 min).
* The top's detailed route ended with one marker, in its report
  ``5_2_route_drc.rpt``: Metal Spacing on M2, sources ``inst:u_tile0`` and
  ``net:u_ring_master/u_bridge/_063_``, box (47.9390, 127.9260) - (47.9520, 127.9440) um, the
  place that sign-off reports. The router reported 1 marker from the 9th of its 18 iteration
  reports to the end.
* The make went on into the ECO (its log the same as the later one below, line for line) and
  was stopped in the ECO route at 07:47, since the marker's cause was then known.

The marker
----------

Read from the routed database (``5_2_route.odb``) of this build:

* The net runs from ``u_ring_master/u_bridge/ring_tx_data[32]`` (QN, at (47.736, 114.48) um,
  south of tile 0) to the inverter ``u_ring_master/u_bridge/_311_`` at (47.466, 128.79) um, in
  the last site of its row beside tile 0's west edge (x = 47.952 um). It climbs on M3 at
  x = 47.925 um, the last M3 track before the tile (its wire ends 18 nm from the edge), from
  y = 121.99 to 127.935 um, and leaves it by a VIA23 to M2. That via's M2 pad ends at
  x = 47.939 um, 13 nm from tile 0's M2 obstruction, against 18 nm of M2 spacing.
* Its global route guide runs in the gcell column (47.880, 48.450) um, which holds only the
  tracks at 47.889 and 47.925 um outside the tile, and changes to the next column west on M2
  in the gcell row (123.120, 123.690) um at tile 0's south-west corner. There the tracks at
  47.781 to 47.889 um carry the chain and ring wires into tile 0's west pins (the nets read in
  a window of 0.26 x 12 um around the track), so within its guide the net had no clean way.
* Of all wires of the top, only this net's had an M3 wire or a VIA23 or VIA34 within 36 nm
  outside any tile's west or east edge, over the tiles' height and 1.08 um beyond each end.

The mend
--------

Commit 57b65f7: the top's ECO route puts an M3 obstruction over the tracks beside each tile's
west and east edges from which a via to M2 or M4 would come within the pad layer's minimum
spacing of the tile (44 nm from the edge, from VIA34's 40 nm M4 pad and 24 nm of M4 spacing),
from 1.5 um below each tile to 1.5 um above it; the nets with an M3 wire or via there are
routed again, and the obstructions are taken away before the database is written. The mend is
in the ECO route alone, so a clean build of 57b65f7 makes the same tile and the same top up to
its ECO as this build; the clone took the new ``flow/common/eco_route.tcl`` dated as the
checkout's other files, so that make started again at the top's ECO only (the tile's ECO
route, whose level has no tile instances, is unchanged by it).

Top from the ECO
----------------

``make top-final top-views`` of the clone with commit 57b65f7's ECO route, 07:49 to 09:04:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 046
     - Wall time
   * - ECO
     - neighbour hops on the extracted wires from +18.1, -15.8, +18.2 and -20.8 ps (masters to
       tile 0, tile 3 to the east turn, the east turn to tile 4, tile 7 to the masters) to
       +3.1, -0.8, +3.1 and -3.6 ps with three HB2xp67 cells (at the ring bridge's receive
       gate, the east turn's chain gate and the chain master's chain gate), none at port
       registers' gates; port registers within 30.7 ps (SS) and 27.5 ps (FF) of the mean;
       85 hold buffers
     - 6 min
   * - ECO route
     - one try: the listed pin's net and 288 large nets routed again from their guides; 16
       M3 obstructions of 30 and 36 nm beside the tiles' edges, and 4 nets with an M3 wire or
       via on them routed again (``u_ring_master/u_bridge/_063_``, and ``u_chain_master/_0272_``,
       ``u_cluster_buffer/_0031_`` and ``net5958`` below tile 0 beside the channel blockage);
       markers 11,907 after the first iteration, 1,917, 1,585, then down to 0; 32,504 nets left
       alone kept their wires as routed, 724 moved by the router
     - 65 min
   * - final
     - the tiles take the LEF's copy of the abstract as routed; setup by flavour swapped no cell
       (setup +16.9 ps at SS on the stage's own extraction, hold +8.1 ps at FF)
     - 2 min

Top sign-off
------------

``signoff run signoff/mtr_top.toml --record -j 8``, 09:04 to 09:48, beside the layout checks,
as ``make signoff`` runs it: SIGNOFF PASS, 29 passed. ``runs/signoff.csv`` holds its figures;
the tile's rows are run 044's, which the tile's sign-off of this build repeated (that run was
made without ``--record``). A second run, ``--only routing`` with its own ``--out``, beside it:
SIGNOFF PARTIAL, routing passed.

* slack: setup +16.923 ps at SS (func), from ``u_cluster_buffer/fill_pair`` to
  ``u_chain_master/reads_left[1]``; hold +8.064 ps at FF (``u_readout/bank_grant[7]`` into
  ``u_readout/g_column[0].data[219]``), +15.6 ps at SS; 27,676 timed endpoints;
* clocks: port skew 30.6 ps at SS (``u_ingest/u_skid/in_ready``, 30.6 ps ahead of the mean of
  487.5 ps), 24.9 ps at TT and 28.1 ps at FF, against 50; clock pin slew at most 59.0 ps at
  TT (``u_readout/g_column[3].data[75]``, limit 60);
* electrical: worst slew 305.5 ps at SS at ``u_east_turn/_384_/Y`` (limit 320);
* routing: 0 violations, opens or shorts (35,784 signal nets); drc, lvs, macros, static drop
  VDD 1.039% and VSS 1.137%, power 302.46 mW, bench, gate simulation, equivalence, coverage
  (100% of lines, 99.51% of branches), mutants (27 of 30 and 18 of 20) and the rest pass;
  28,293 placed cells, 16,130 cells in sign-off's size count.

Worst paths: ``runs/046_worst_paths.txt``. Picture of the routed top: ``runs/046_top_route.png``.

Own checks
----------

Run as ``make signoff`` runs them: the layout checks beside the top's sign-off, then flat
timing, the clock tree check and the added static drop.

* pass: scan shift (every chain of both levels as recorded), four-state, pins (every chain,
  ring and bank-port pin pair and wire 0.000 um off), channels, utilization, SLVT (tile
  19.27%, top 0%), and the added static drop (VDD 0.357% in the tile and 1.039% at the top,
  1.396% together; VSS 0.290%, 1.137% and 1.428%; at most 2%);
* clock tree: pass. Every neighbour hop within 11.2 ps at FF: the chain and ring masters to
  tile 0 -0.4 ps, tile 7 back to them +0.3 ps, tile 3 to the east turn +2.9 ps, the east turn
  to tile 4 -0.6 ps, tile 1 to tile 2 +11.2 ps. Skew 95.3 ps at SS and 81.9 ps at FF,
  insertion 529.9 ps, every bank ahead of its tile registers (least 19.6 ps at SS, 28.4 ps at
  FF).
* flat timing: func at SS passes (setup +10.1 ps at ``u_tile1/u_vertex_store/g_entry[13]``'s
  clock gate enable, hold +6.3 ps at ``u_east_turn/chain_out_data[130]``). func at FF fails on
  hold at two channels into the top's end registers: tile 7 to the ring master -5.5 ps (into
  ``u_ring_master/u_bridge/rx_data[43]``) and tile 3 to the east turn -2.2 ps (into
  ``u_east_turn/chain_out_data[130]``); every other channel and all 64 bank groups pass.
  Shift mode: at SS it passes; at FF it fails on the same two paths with the same figures.

What stays
----------

* Flat timing's two hold misses at FF stand in the flat_timing row of ``signoff/pending``,
  now with this run's figures; the same two channels missed in run 045 (-0.9 and -2.6 ps).
* The top's clock pin slew reads 59.0 ps at TT against 60 (run 045: 49.2 ps).
* The build was stopped once and went on from the top's ECO with the new ECO route, so no
  ``make signoff`` of 57b65f7 has run from its start to its end. The rest of the make after
  the top's flow (sign-off, the layout checks beside it, then flat timing, the clock tree
  check, the added drop and the stage digests) ended with status 1, from flat timing alone.
* The route stage can still end with such a marker; the ECO route clears it, so the mend
  holds only for a level that goes through the ECO, as both levels do.
* The strips also keep wires off those tracks where no via is near, which costs one or two M3
  tracks beside each tile edge in the ECO route; no net of this build needed them.
