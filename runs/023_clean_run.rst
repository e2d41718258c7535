Clean run of one commit, both levels
====================================

Run 023 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 031de41 with an
empty build folder, at 8 threads (the tile's sign-off at 6 cores), started at 04:34 UTC. No
file of the clone changed while it ran. The session ended while the top's ECO was in its
third routing try, but the run went on: the ECO route ended with 0 markers at 10:47, the
top's final stage and views followed, the own checks that read the layout ran, and the top's
sign-off ran every check but drc, which was still running when the processes were stopped at
about 11:21. drc was then run alone on the same build (``signoff run --only drc`` with its own
output folder). Figures are from the clone's logs and reports, read after each stage and
after the run.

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
   * - ECO route, try 3 (1 h 13 min)
     - with ``net7409`` routed again too: 0 markers; markers by iteration 6,949, 3,749,
       3,691, 79, 14, 14, 2, 2, 2, 2, 2, 2, 2, 2, 4, 4, 0; 32,208 nets left alone keep their
       wires, the router moved 1,419
   * - final, GDS, views
     - done at 10:49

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

Top sign-off (all checks but drc)
---------------------------------

From ``build/signoff/logs/mtr_top.log`` (sign-off 1.6d); drc from the separate run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, crossings, placement, grid, bench, electrical,
       corners, power, coverage, gatesim, constrained, exceptions, sdc, macros, rtl, mutants
     - pass
   * - drc (run alone afterwards)
     - pass: the deck ran on 303 of the die's 1,512 windows; 280,244 markers lie in 18 rules
       that the command does not judge
   * - slack
     - fail: setup -0.322 ps at SS, ``clu_data[139]`` to ``u_ingest/u_skid/out_data[139]``,
       1 of 13,539 endpoints; hold -4.766 ps at FF and -0.534 ps at TT, both modes,
       ``u_readout/u_skid/out_data[227]`` QN to ``out_data[226]`` SI, 2 endpoints
   * - ir
     - open (pending row): VDD passes; VSS 1.7557% (limit 1.5%), 12.3 mV at ``clkload199``
       (682.857, 87.48)
   * - clocks, routing, parasitics, lvs
     - every item passes, so each fails only on its pending row (``mtr_top:clocks:*``,
       ``mtr_top:routing:*``, ``mtr_top:parasitics:*``, ``mtr_top:lvs:opens``), which the
       command asks to remove: port skew, the router markers and ``ring_clk``'s open are
       closed on this build
   * - levels
     - pending row ``mtr_top:levels:mtr_tile`` (not reached in the log)

Own checks that read the layout (``build/make_signoff.log``): scan_shift, four_state,
channels, utilization and slvt pass; pins fails on the bank-port wires along the edges (237 to
310 of 376 ports per tile off their pins, worst 21.8 um) and on one chain wire from tile 5 to
tile 6 (``chain_out_data[203]``, 0.155 um). flat_timing, clock_tree and ir (own) did not run.

Causes read from the reports
----------------------------

* VSS drop: the VSS rail at y = 87.48 um, in the row just under bank
  ``g_tile[4].g_bank[0]``, peaks at 12.3 mV between x = 680 and 684 um (the readout skid's
  clock leaf buffers) and is held only at 670.7 and 689.6 um, the M5 straps at the edges of the
  port group. The pair gap's strap from pdngen's channel repair ends at y = 87.997 um, above
  that rail; the rails at 86.94 and 88.02 um peak at 4.6 and 4.9 mV. The tile's port pins leave
  a free stretch of 2.9 um at the pair's centre (677.45 to 680.40 um), so a strap pair on it
  across the band crosses no port track. Fix in ``flow/top/pdn.tcl`` (run 024).
* Hold and setup: the ECO's repairs had left hold at +5.0 ps at FF and setup at +5.2 ps at SS
  by their own estimate; sign-off read 9.8 and 5.5 ps less. The top's ECO now repairs with
  15 ps of hold and 10 ps of setup margin (run 024).

What the run leaves open
------------------------

* The top's ECO route met a new pin without access point in each of its first two tries,
  about 40 min in, each on a scan pin of a flop that the repairs left alone. Traced in run
  024: in a one-iteration repeat of the first try, 3,424 of the 3,668 M1 and M2 markers were
  hand-built clock leaf nets, whose double spacing the route reads at the register pins.
* The top's hand-off views were built but handoff-top did not run.
