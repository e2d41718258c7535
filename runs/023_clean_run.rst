Clean run of one commit, both levels
====================================

Run 023 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 031de41 with an
empty build folder, at 8 threads (the tile's sign-off at 6 cores), started at 04:34 UTC. No
file of the clone changed while it ran. It ended when the session ended: the tile is signed
off, the top was in its ECO's third routing try, and the top's sign-off and the own checks
did not run. Figures are from the clone's logs and reports, read after each stage.

Tile
----

The tile's stages and its sign-off ran as in run 021, with every output file the same
byte for byte: ``mtr_tile.lef``, the three Liberty views and ``6_final.v`` equal those of run
021's final tile. So the stops that run 021 took into its ECO left no trace in the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - place, clock tree, global route
     - as run 021
     - 3 min, 1.5 min, 7 min
   * - detailed route
     - 0 markers
     - 28 min
   * - ECO repairs
     - 71 cells added, 144 nets to route again
     - 3.8 min
   * - ECO route, try 1
     - DRT-1231 on ``u_vertex_store/g_entry[13].value[30]$_DFF_P_/SE``
     - 7.8 min
   * - ECO route, try 2
     - ``net8940`` routed again too, 0 markers
     - 13.9 min
   * - final, GDS, views (one corner a session)
     - done at 05:46
     - 3 min
   * - sign-off
     - SIGNOFF PASS: 27 passed, 7 not applicable
     - about 24 min beside the top's flow

Sign-off figures (build/signoff/mtr_tile/report.json, written to runs/signoff.csv by
``--record``, equal to run 021's): setup +8.742 ps at SS, hold +5.015 ps at FF, clock latency
246.7 ps, skew 53.6 ps, port skew 21.2 ps, static drop 0.248%, 9.753 mW on the workload
(clock 4.665, registers 3.205, logic 1.883, leakage 0.190 within these), 50,936 placed cells,
62.48% utilization.

Top
---

The top was built on those views. Synthesis started at 05:46 and global routing ended at 05:59.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree, on placement estimates at SS
     - tile pins 323.4 ps; banks 513.1 ps, from 12.6 ps early to 1.9 ps late of their aims;
       322 delay cells; leaves 555.8 to 586.3 ps, top flops at 568.1 ps on average
   * - global route
     - no overflow after 10 extra iterations; setup +6.56 ps at SS, hold -55.81 ps at FF
       (estimates); 26,933 cells (limit 28,000)
   * - detailed route, 20 iterations, 1 h 56 min, 27.6 GB
     - markers by iteration: 14,939, 2,557, 1,777, 136, 32, 24, 23, 22, 22, 10, 8, 8, 6, 6,
       6, 6, 6, 9, 4, 4, 4
   * - ECO stage, its own extraction before repairs
     - setup +4.84 ps at SS; hold -25.32 ps at FF, -8.49 ps at TT, +7.84 ps at SS; 9 slew
       violators (worst ``u_readout/_6323_/A1``, 342.1 ps against 320 ps); 27 clock pins over
       60 ps at TT
   * - ECO repairs
     - 44 buffers on 50 nets for slew, 5 cells resized, 60 hold buffers for 135 endpoints:
       226 cells added, 6 resized, 459 nets to route again (about 27,159 cells)
   * - ECO route, try 1 (44 min)
     - DRT-1231 on ``u_chain_master/chain_data[180]$_DFF_P_/SI`` and
       ``u_chain_master/vertex_free[9]$_SDFF_PP0_/SE``, after the second iteration
   * - ECO route, try 2 (about 45 min)
     - with ``u_chain_master/_0346_`` and ``net7400`` routed again: DRT-1231 on
       ``u_east_turn/chain_out_data[189]$_DFF_P_/SE``, after the second iteration
   * - ECO route, try 3
     - running when the session ended

The same top, built once more beside it at the lowest priority in another folder, from tile
views equal byte for byte and at the same thread count, gave the same figures at every stage
up to the ECO's first routing try, which stopped on the same two pins. It was stopped in its
second try to free memory.

Router markers at the top (class 10)
------------------------------------

The 4 markers left by the detailed route are all M4 end-of-line keep-outs at bank read-data
pins (``reports/5_2_route_drc.rpt``)::

   Lef58EolKeepOut  g_tile[4].g_bank[2] read_word[57] and [56]  with u_readout/_1103_  x = 602.515 um
   Lef58EolKeepOut  g_tile[3].g_bank[2] read_word[58] and [59]  with u_readout/_3333_  x = 636.629 um

The wires of the two readout nets, read from the routed database, give the cause. Each
connects a cell on one side of a bank to a cell on the other. It runs on M4 along the free
track between two of the bank's pins (the pins are 0.024 um squares on every second M4
track at the bank's edge) up to 0.054 um from the edge, and climbs there by a V4 via to M5
and M6 to cross the bank: ``_1103_`` on y = 93.852 um to x = 602.460 um against the edge at
602.514 um, ``_3333_`` on y = 94.044 um from x = 636.684 um against the edge at 636.630 um.
The via's M4 end then lies within 0.048 um of both pins' ends (the layer's EOLKEEPOUT 0.025
EXTENSION 0.048 0.02425 0.048). At the fifth iteration, 8 of the 22 markers were of this kind.
Run 015's three markers were at the same kind of place.

The fix drawn from this, a V3 and V4 obstruction 0.096 um deep outside every pin edge of the
36 macros so that no via stands inside the keep-outs, has been written and built through the
grid (36 edges, no grid via inside a strip) and global routing (the same figures as above, as
global routing does not read cut obstructions). Its detailed route ran at the lowest priority
beside this run (after one stop when the machine ran out of memory), from the same global
route:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - run 023
     - 14,939
     - 2,557
     - 1,777
     - 136
     - 32
     - 24
     - 23
     - 22
     - 22
     - 10
     - 8
   * - with the pin-edge keep-out
     - 15,284
     - 2,663
     - 1,874
     - 142
     - 27
     - 17
     - 10
     - 10
     - 2
     - 2
     - 2

With the keep-out, no marker at a bank pin is left at the fifth or tenth iteration. The two
left at the tenth are M4 spacing of ``ring_clk`` to ``ring_out_data[46]`` and ``ring_rst_n``
at the west edge: the clock net's double-spacing rule against the pins on the next tracks
(the west pins take every M4 track). The route had not ended when the session did. The
keep-out is in the flow from the commit after this record (``flow/top/pin_edges.tcl``); its
own guard (an error if a grid via stands in a strip) has not been run on a bad input.

What the run leaves open
------------------------

* The top's ECO route meets a new pin without access point in each try, about 40 min in,
  each on a scan pin of a flop that the repairs left alone. At five tries the stage would take
  about four hours at the top before it routes the whole level again from bare wires. Not
  traced further: the pins could be found all at once before the first try, for example by
  running the router's pin access on the repair database alone.
* The top's sign-off, the own checks and the top's hand-off views did not run.
