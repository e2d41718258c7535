Run 047: the fast view's earliest clock to output
=================================================

Flat timing of run 046 misses hold at FF at two channels into the top's end registers, tile 7
to the ring master (-5.5 ps at ``u_ring_master/u_bridge/rx_data[43]``) and tile 3 to the east
turn (-2.2 ps at ``u_east_turn/chain_out_data[130]``), while the top's ECO hold repair and
sign-off, which read the tile through its fast timing view, pass them. Run 047 measures how
far the view and the flat reading differ on these paths, mends the view (commit d63b2fc), and
takes run 046's top from its ECO to sign-off on the mended view.

The difference
--------------

Read on run 046's databases at FF, in OpenSTA sessions of OpenROAD outside the flow:

* The tile's fast view (``mtr_tile_fast.lib``, written by ``write_timing_model``) has one
  clock-to-output table for each output. For ``ring_out_data[43]`` it gives 215.0 ps at
  1.44 fF and 227.4 ps at 11.52 fF.
* In the tile's own session at FF, as the views are written (the tile's constraints without
  ``set_driving_cell``, 10 fF on every output), the latest arrival at ``ring_out_data[43]``
  is 225.1 ps and the earliest 196.2 ps. The table is the latest arrival: the late-derated
  clock tree (158.2 ps to the register, against 137.7 ps early) and data path.
* Flat timing reads the same path from the tile's clk pin to its output buffer in 187.3 ps
  (tile 7's ``u_tile7_clock`` output at 153.7 ps, ``u_tile7/output1101`` at 341.0 ps).
* The top derates the view's arc again with its own 5% early derate: on run 046's top
  database and parasitics the view reading put the arc at 205.3 ps and the path's hold at
  +16.7 ps, where flat timing reads -5.5 ps.

The mend
--------

Commit d63b2fc: the fast view's session now reads, for each output, rise and fall apart, the
latest arrival as ``write_timing_model`` wrote it and the earliest arrival without the
tile's global early derate (the level above applies its own, as it does to each cell inside
in flat timing), and moves the output's clock-to-output tables by the difference. A first
version that took the earliest arrival with the derate put the view 13 ps below flat timing
on this path (-10.7 ps on the same top), because the top derated it a second time; it was
not used for a layout.

On run 046's tile the mended view moves 617 outputs by up to 25.8 ps. The slow and typical
views, the LEF and the bank and channel clock files came out byte for byte as run 046's. On
run 046's top database, through the mended view (the flow's extraction, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Endpoint at FF
     - old view
     - mended view
     - flat timing (run 046)
   * - ``u_ring_master/u_bridge/rx_data[43]``
     - +16.7 ps
     - -0.9 ps
     - -5.5 ps
   * - ``u_ring_master/u_bridge/rx_data[16]``
     - +15.7 ps
     - -1.8 ps
     - -5.4 ps
   * - ``u_east_turn/chain_out_data[130]``
     - +19.5 ps
     - +0.9 ps
     - -2.2 ps

The rest of the gap, 3 to 5 ps with the view the later, is the tile clk pin's capacitance
lumped in the view (17.0 fF; ``u_tile7_clock`` reads 2.4 ps later than flat) and the view
session's ideal slew at the clk port. The top's ECO repairs hold with 15 ps of margin.

The top's own fast view, written by the same stage, moves 279 outputs by up to 39.2 ps.

Machine and build
-----------------

The machine and clone of run 046 (a 15-core AMD EPYC of family 25, model 1, with 47 GB;
Debian 13.6), at the Makefile's thread counts, with run 046's build folder.

* The clone took commit d63b2fc. Its checkout also rewrote ``flow/common/eco_route.tcl``
  (unchanged since run 046's ECO route), so make ran the tile's ECO and ECO route again before
  its views (11:20 to 11:50; the ECO route took two tries, 7 and 17 min, the first stopped on
  DRT-1231 at ``u_ring_node/gap_count[10]``'s SE pin as in runs 044 and 046); the tile's ``5_3_eco.odb`` and, after the final stage,
  ``6_final.odb`` came out byte for byte as run 046's (SHA-256 71e7c729... and fa467772...).
  The tile's views followed (``make tile-final tile-views``, to 11:56).
* The top's files up to its detailed route were dated after the tile's views, so that make
  started the top again at its ECO, on run 046's ``5_2_route.odb``. A clean build of d63b2fc
  would build the top's clock tree stage, whose timing repair reads the fast view, on the
  mended view, and so lay out a top that differs from this one.
* The rest ran as ``make signoff`` runs it, from 11:56: the tile's sign-off beside the top's
  flow, then the top's sign-off with ``--record -j 8`` beside the layout checks, then flat
  timing, the clock tree check, the added drop and the stage digests.

Top from the ECO
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 047
     - Wall time
   * - ECO
     - the same three HB2xp67 hop cells as run 046 (neighbour hops +3.1, -0.8, +3.1 and
       -3.6 ps on the extracted wires), port registers within 30.7 ps (SS) and 27.5 ps (FF)
       of the mean; 757 endpoints under the 15 ps hold margin before repair and 248 hold
       buffers (run 046: 85); two clock slew buffers on one readout column leaf
     - 7 min
   * - ECO route
     - one try: 16 M3 obstructions beside the tiles' edges and the same 4 nets routed again
       there; markers 12,010 after the first iteration, 1,901, 1,614, 40, 7, then 0; 32,144
       nets left alone kept their wires as routed, 763 moved by the router
     - 74 min
   * - final
     - setup by flavour swapped no cell (setup +19.8 ps at SS and hold +8.3 ps at FF on the
       stage's own extraction)
     - 2 min

Sign-off
--------

* Tile (``signoff run signoff/mtr_tile.toml --record -j 6``, beside the top's flow): SIGNOFF
  PASS, 27 passed, with run 044's figures: setup +5.862 ps at SS, hold +5.199 ps at FF,
  10.327 mW, 30,896 timed endpoints.
* Top (``signoff run signoff/mtr_top.toml --record -j 8``, 13:22 to 14:06): SIGNOFF PASS,
  29 passed. ``runs/signoff.csv`` holds both runs' figures.

  * slack: setup +19.835 ps at SS (func), from ``u_cluster_buffer/fill_pair`` to
    ``u_chain_master/reads_left[1]``; hold +8.338 ps at FF (``u_readout/bank_grant[7]`` into
    ``u_readout/g_column[0].data[219]``), +15.6 ps at SS; 27,676 timed endpoints;
  * clocks: port skew 30.1 ps at SS, 25.1 ps at TT and 28.3 ps at FF, against 50; clock pin
    slew at most 59.0 ps at TT (``u_readout/g_column[3].data[75]``, limit 60);
  * electrical: worst slew 297.5 ps at SS at ``u_east_turn/_384_/Y`` (limit 320);
  * routing 0 violations, drc, lvs, macros, static drop VDD 1.039% and VSS 1.137%, power
    302.47 mW, bench, gate simulation, equivalence, coverage and mutants pass; 28,784 placed
    cells, 16,130 cells in sign-off's size count.

Worst paths: ``runs/047_worst_paths.txt``. Picture of the routed top: ``runs/047_top_route.png``.

Own checks
----------

* flat timing: passes in all four sessions.

  * func at FF: hold +5.2 ps, inside tile 3 (``u_tile3/u_raster/u_setup/id_4[22]``); tile 7
    to the chain and ring masters +14.8 ps (``u_ring_master/u_bridge/rx_data[0]``), tile 3
    to the east turn +12.5 ps (``u_east_turn/ring_out_data[18]``); the other channels at
    least 46.2 ps, the bank inputs at least 16.5 ps.
  * func at SS: setup +10.1 ps at ``u_tile1/u_vertex_store/g_entry[13]``'s clock gate enable,
    hold +15.6 ps.
  * shift at SS: passes (hold +15.6 ps). Shift at FF: passes, hold +2.3 ps at
    ``u_ingest/u_skid/spare_data[166]`` (a path of the top's own), the two end channels at the
    figures of func.

* clock tree: pass. Every neighbour hop within 11.2 ps at FF: the chain and ring masters to
  tile 0 -0.4 ps, tile 7 back to them +0.3 ps, tile 3 to the east turn +1.4 ps, the east turn
  to tile 4 +0.8 ps, tile 1 to tile 2 +11.2 ps. Skew 95.3 ps at SS and 81.9 ps at FF,
  insertion 529.9 ps, every bank ahead of its tile registers (least 19.7 ps at SS, 28.5 ps at
  FF).
* scan shift, four-state, pins, channels, utilization, SLVT (tile 19.27%, top 0%) and the
  added static drop (1.396% and 1.428% together, at most 2%) pass.

What stays
----------

* This layout is run 046's top up to its detailed route with the ECO and later stages of
  d63b2fc, not a clean build of d63b2fc, whose top clock tree stage would read the mended
  view. That stage, run on run 046's placement with the mended view in a folder of its own,
  inserted 5,250 hold buffers on its placement estimate, against run 046's 4,745, with the
  same worst slacks at SS and FF after its repairs. Its global route, in the same folder, ended
  with no overflow, 28,077 cells (run 046: 27,388) and setup -7.7 ps at SS on the global
  route's parasitics (run 046: +5.3 ps), which the ECO's setup repair would have to recover;
  it was not taken further. No ``make signoff`` of ``main`` has run from its start to its end.
* Setup at FF through the fast view now reads the tiles' outputs early by the same amounts;
  setup binds at SS, and flat timing reads FF setup on the tiles' netlists (+157.7 ps).
* The slow view's arcs carry the tile's own late derate, which the top then derates again:
  setup through the view reads up to about 5% of a clock-to-output later than flat. That side
  is pessimistic and is left as it is.
* The view still reads the two channels 3 to 5 ps later than flat timing (the clk pin's lumped
  capacitance and the ideal clock slew in the view's session); the ECO's 15 ps margin covers it.
* The top places 28,784 cells, against an estimate of 28,000; the mended view added 163 hold
  buffers in the ECO.
