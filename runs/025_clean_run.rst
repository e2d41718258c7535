Clean run of one commit, both levels
====================================

Run 025 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at 8 threads (the tile's sign-off at 6 cores), started at 17:58 UTC on commit
73fd679. Two commits came into the clone while it ran, each before any stage had read a file
that it changed:

* 725dc77 at 18:00, two minutes in: ``signoff/pending`` without the top's ir, slack and levels
  rows. Only the sign-off runs read that file.
* 6915e2b at 20:05, during the top's detailed route: ``flow/common/eco_route.tcl`` routes
  again, at the top only, the nets of the pins listed in ``flow/top/eco_pins.txt`` (new) before
  the ECO route's first try. The tile's ECO route had run at 18:35 to 18:53 through the same
  script, whose tile branch the commit leaves as it was. The two files' dates were set back to
  the run's start, so that make, which decides by dates, would not build the tile's ECO again.

Every stage therefore read the files of 6915e2b. Figures are from the clone's logs and reports,
read after each stage and after the run.

Tile
----

The tile's inputs and thread count are those of run 023, and the stops and sign-off figures
below are the ones that run 023's record gives. This machine ran the stages faster.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis, floorplan, grid, scan swap, placement, clock tree
     - done
     - 5 min
   * - global route
     - setup -16.64 ps at SS, hold +4.99 ps at FF (estimates)
     - 6 min
   * - detailed route
     - 0 markers
     - 21 min
   * - ECO repairs
     - 71 cells added, 144 nets to route again
     - 3.7 min
   * - ECO route, try 1
     - DRT-1231 on ``u_vertex_store/g_entry[13].value[30]$_DFF_P_/SE``, as in run 023
     - 6.9 min
   * - ECO route, try 2
     - ``net8940`` routed again too: 0 markers; 50,688 nets left alone keep their wires, the
       router moved 9; setup +20.56 ps at SS, hold +4.42 ps at FF by the flow's estimate
     - 10.8 min
   * - final, GDS, views (one corner a session)
     - done at 18:56
     - 3 min
   * - sign-off
     - SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults, record
     - beside the top's flow, done by 19:25

Sign-off figures (``build/signoff/logs/mtr_tile.log``, written to ``runs/signoff.csv`` by
``--record``, equal to runs 021 and 023): setup +8.742 ps at SS, hold +5.015 ps at FF, 9.753 mW
on the workload, 46,928 cells at synthesis, 30,892 timed endpoints.

A test of a fix that did not hold
---------------------------------

Every stop of an ECO route seen before this run was on an SE or SI pin of a scan flop that the
repairs had left alone. On a copy of this run's tile repair database, every net that reaches
a scan flop's SE or SI pin (7,772 nets, 7,710 with wires) was routed again before the route,
at 6 threads in a scratch folder. The route stopped after its second iteration, 20 min 50 s
in, on ``u_chain_node/beat_last$_SDFF_PN0_/D``, a data pin of an unchanged flop. So the stop
is not bound to scan pins, and the change was not committed. The pins that the top's earlier
tries met are routed again instead (6915e2b), since this top repeats run 024's to the cell.

Top
---

The top was built on those views from 18:56. Its stages repeat run 024's (the same tile
views, commit and thread count) up to the ECO route: the same cell counts, slacks and router
marker at every stage that both runs reached.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to clock tree
     - tile pins 323.7 ps at SS, banks 513.1 ps, from 12.6 ps early to 1.9 ps late of their
       aims; leaves 547.3 to 585.4 ps after balancing (placement estimates)
     - 4 min
   * - global route
     - no overflow; setup +5.07 ps at SS, hold -25.20 ps at FF (estimates); 27,260 cells
       without taps
     - 4.6 min
   * - detailed route
     - markers by iteration 15,507, 2,743, 2,028, 170, 33, 11, 11, then 1 to the end: M3
       spacing of ``u_readout/_3195_`` to bank ``g_tile[3].g_bank[3]`` at its south edge
       (669.996, 88.304 um), the marker of run 024; 16.0 GB
     - 1 h 38 min
   * - ECO stage, its own extraction before repairs
     - hold -24.68 ps at FF and -14.64 ps at TT; 2 slew violators; 20 clock pins over 60 ps
       at TT
     - 3.2 min
   * - ECO repairs
     - 49 buffers on 47 nets for slew, 10 clock-pin buffers on 5 nets, 59 hold buffers for
       557 endpoints, setup repair on 255 endpoints (73 buffers removed, 94 cells resized):
       659 cells added, 91 resized, 1,685 nets to route again (as run 024)
     -
   * - ECO route, try 1, with the two nets of ``flow/top/eco_pins.txt`` (``net7412``,
       ``net9718``) routed again
     - markers by iteration 6,449, 963, 893, 15, 3, 3, then 1 to the seventeenth: the same
       M3 spacing at ``g_tile[3].g_bank[3]``, moved to (670.644, 88.304 um); no stop on a pin;
       32,571 nets left alone keep their wires, the router moved 570; 12.8 GB
     - 41 min
   * - final, GDS, views (one corner a session)
     - done at 21:29
     - 2 min
   * - sign-off, 8 cores, beside the own layout checks
     - SIGNOFF FAIL: 27 passed; routing and clocks failed
     - 21:30 to 22:16

The router's last marker, read in ``5_3_eco.odb``: the net runs from its driver in the pair
gap east of the bank along the M2 track at y = 88.290 um, the last one under the bank's south
edge (88.320 um), and drops to its load (``u_readout/_7085_``, an AO21 in the row under the
bank) through a V2 via whose M3 end reaches 88.304 um, 0.016 um from the bank's M3
obstruction.

Top sign-off
------------

From ``build/signoff/logs/mtr_top.log`` and ``build/signoff/mtr_top/report.json`` (sign-off
1.6d), with figures written to ``runs/signoff.csv`` by ``--record``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +5.426 ps at SS, ``clu_data[224]`` to ``u_ingest/u_skid/spare_data[224]``;
       hold +5.681 ps at FF, ``u_chain_master/chain_data[53]`` QN to ``chain_data[231]`` SI;
       hold +14.4 ps at SS and +15.9 ps at TT; 27,636 timed endpoints
   * - ir
     - pass: VDD 1.0706% (7.49 mV at bank ``g_tile[1].g_bank[1]``'s clock pin), VSS 1.0394%
       (7.28 mV at bank ``g_tile[4].g_bank[2]``), limit 1.5%; each bank at its Liberty clock-pin
       energy plus the 0.6 mW that the limits add
   * - power
     - pass: 297.75 mW on the workload at TT; macros 290.87 (the eight tiles at their run's
       9.753 mW each, the banks and cluster buffers at their Liberty figures and the limits'
       estimates), the top's own clock network 4.49, registers 1.83, logic 0.56; leakage 4.66
       within the total
   * - drc
     - pass: 0 judged markers; the deck ran on 303 of the die's 1,512 windows, 34.6 min
   * - clocks
     - fail: clock pin slew 66.723 ps at TT (limit 60) at
       ``u_readout/u_skid/spare_data[214]``, 1 of 3,637 pins, in both modes. Port skew
       18.8 ps at SS, 20.9 at TT, 24.0 at FF (limit 50); clock latency 478.8 ps at SS; skew
       of the top's own registers 101.9 ps
   * - routing
     - fail: the one M3 spacing marker above
   * - levels
     - pass: the tile's report says PASS
   * - lock, design, size, structure, equiv, crossings, placement, bench, grid, parasitics,
       electrical, corners, coverage, constrained, exceptions, sdc, gatesim, macros, rtl, lvs,
       mutants
     - pass (mutants 86.7%, 85.0% in control)

Mutants at the top: 26 of 30 caught (3 more proved equivalent) and 17 of 20 in control. The
survivors are the chain master's ``nothing_out`` (mutant 9) and the ring bridge's
``in_flight_zero`` (17), the ingest's ``body_write`` (94), the chain master's
``cluster_fits_any`` (101) and the bank band's read enable (108), all five argued in run 017's
record, and two that run 017 did not list: bit 2 of the reciprocal's ``~leading_4`` stuck at 1
in a tile's ``limit_mask`` (15) and a reset constant inverted in the east turn's
``chain_out_frame_end`` (23). Those two have not been examined. The tile: 30 of 30 and 19 of
20 in control.

27,875 standard cells at the top (limit 28,000), 362,894 over both levels.

Own checks
----------

From the output of the run's make:

* scan_shift, four_state, channels, utilization and slvt pass (SLVT: tile 18.38% of its
  50,936 cells, top 0%).
* pins fails: bank-port wires off their pins along the band edges, 254 to 319 of the 376 ports
  of each tile, worst 22.259 um (``u_tile7`` ``bank_rdata[93]``); the chain wire
  ``chain_out_data[203]`` from tile 5 to tile 6 jogs 0.155 um (one track is 0.048 um). The
  same as run 023.
* ir (own) passes: VDD 0.2316% in the tile and 1.071% at the top, 1.302% together; VSS
  0.2476% and 1.039%, 1.287% together (limit 2%).
* clock_tree fails on skew and three neighbour hops. Flat over both levels: insertion 544.9 ps
  at SS and 372.6 ps at FF (limit 595, run 014: 582.3); skew 127.0 ps at SS and 105.4 ps at FF
  (limit 100, run 014: 153.2 and 128.3), from bank ``g_tile[7].g_bank[2]``'s write clock
  (417.9 ps at SS) to ``u_readout/u_skid/spare_data[36]`` (544.9 ps); ``ring_clk`` 16.2 ps;
  every bank ahead of its tile registers (least 21.0 ps at SS, 24.7 ps at FF). At FF, tile 1
  to tile 2 is 14.0 ps and tile 5 to tile 6 -10.7 ps (run 014: 37.7 and 37.5), and the other
  tile hops are within 1.8 ps; the west end to tile 0 is -16.4 ps, tile 3 to the east turn
  -23.9 ps and the east turn to tile 4 +25.2 ps (limit 15).
* flat_timing passes: both netlists linked flat in OpenSTA with every copy's sign-off SPEF, in
  both modes at SS and FF, every channel hop and bank port group closing. Whole design: func
  at SS setup +6.3 ps (``u_ingest/u_skid/spare_data[224]``) and hold +14.4 ps; func at FF
  setup +150.5 ps and hold +3.7 ps (``u_ring_master/u_bridge/rx_data[42]``, inside the top);
  shift at SS setup +336.0 ps and hold +14.4 ps; shift at FF hold +3.7 ps. Each session took
  about 5 min at 3 threads.

``make signoff`` ended at 22:27 with an error, as it must while a check fails. ``make
handoff-tile`` and ``make handoff-top`` then ran in the same build (``TILE_CORES=4``, and
``TOP_CORES=4`` with three jobs), gathering both levels' views from it.

Causes and fixes after the run
------------------------------

* Clock pin slew: the ECO's clock-pin repair took only pins over 60 ps by its own extraction,
  and left ``spare_data[214]`` on ``clock_pad_236``'s 10-sink leaf net, 36 um of wire from
  its driver, where sign-off read 66.7 ps. Since dd7b064 the top's repair takes every pin over
  50 ps. On a copy of this run's routed top, at 4 threads, the stage then put 19 buffers on
  11 nets (10 on 5 here), that pin on a 3-sink buffer beside it, and added 676 cells in all,
  which leaves the top about 27,890 cells against 28,000. Not yet routed or signed off.
* Router marker: the last M2 track under a bank carries wires whose V2 vias stand within
  M3 spacing of the bank. Since 90c7a98 no V2 or V3 via may stand in a strip 0.048 um deep
  outside each bank's and cluster buffer's south and north edges; the grid stage errors if a
  grid via stands in a strip on its own cut layer. On this run's grid database the 72 strips
  took in no grid via, and strips 0.4 um deep took in 64, which the guard stopped. Not yet
  routed.
* A test of both fixes by hand on a copy of this run's ECO database (``5_3_eco.odb``), as a
  second ECO round with the strips added and ``u_readout/_3195_`` routed again, did not get to
  its route. Its extraction read 1 clock pin over 60 ps (as sign-off) and 19 over 50 ps; the
  slew repair stopped on a global route that no longer reaches its pins (RSZ-0074, net
  ``net8047`` of an ECO hold buffer), and with the repairs left out, the clock-pin buffering
  ended on a floating-point signal. A second ECO round on a database routed by the ECO needs
  its global routes rebuilt first; both fixes wait for the next run.
* The ECO route needed one try (41 min) where runs 023 and 024 needed three or more, because
  the pins met by run 024's two tries had their nets routed again first. A new database will
  meet other pins, and the list only saves tries on a database that repeats one already run.

Files from the run
------------------

* ``runs/signoff.csv``: the clone's file after both sign-off runs, copied unchanged.
* ``runs/top_route.png``: the routed top of this run (``route.png`` of its build); the tile's
  picture of this run is byte for byte the one already in ``runs/tile_route.png``.
* ``runs/025_worst_paths.txt``: the top's worst setup path at SS and worst hold path at FF in
  the functional mode, copied from the sign-off command's timing reports.
