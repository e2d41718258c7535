Clean run of one commit, both levels, with the via keep-out and the clock-pin repair
===================================================================================

Run 026 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at 8 threads (the tile's sign-off at 6 cores), started at 23:08 UTC on commit aa4eeb7.
It is the first run with the two fixes that followed run 025: no V2 or V3 via within
0.048 um of a macro's south or north edge (90c7a98), and the top's ECO buffering every clock
pin over 50 ps (dd7b064). Three commits came into the clone while it ran, none of them
changing a file that the flow reads:

* 077c33c and 82787bc at 23:58, during the tile's ECO route and before either sign-off run:
  run 027's record, and the geometry case's gradient-limit frame with run 028's record
  (``model/gen_cases.py``, ``tests/cases/geometry/``). Only the sign-off's bench, gate
  simulation, coverage and mutants read the cases, so both levels' sign-off ran them.
* 1820585 at 02:20, during the top's ECO route: ``signoff/pending`` without the top's clock
  slew and routing rows, which only the sign-off runs read.

Every stage of the flow therefore read the files of aa4eeb7, and both sign-off runs the files
of 1820585. Figures are from the clone's logs and reports, read after each stage and after
the run.

Tile
----

The tile's inputs are those of runs 023 and 025, and its LEF, Liberty views and final
netlist are byte-identical to run 025's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to global route
     - as run 025
     - 15 min
   * - detailed route
     - 0 markers
     - 25 min
   * - ECO repairs
     - 71 cells added, 144 nets to route again
     - 3.7 min
   * - ECO route, try 1
     - DRT-1231 on ``u_vertex_store/g_entry[13].value[30]$_DFF_P_/SE``, as in runs 023 and 025
     - 7 min
   * - ECO route, try 2
     - 0 markers; 50,688 nets left alone keep their wires, the router moved 9
     - 12 min
   * - final, GDS, views (one corner a session)
     - done at 00:14
     - 3 min
   * - sign-off, 6 cores, beside the top's flow
     - SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults, record
     - 00:14 to 00:33

Sign-off figures (``build/signoff/logs/mtr_tile.log``): setup +8.742 ps at SS, hold +5.015 ps
at FF, 9.753 mW on the workload, 46,928 cells at synthesis, 30,892 timed endpoints, mutants
30 of 30 and 19 of 20 in control; the same as runs 021, 023 and 025.

Release bars, tile
~~~~~~~~~~~~~~~~~~

``signoff run signoff/mtr_tile.toml --release -j 6 --out RELEASE_TILE``, with an output folder of its own,
on the same build, from 00:36 to 00:56 beside the top's detailed route: SIGNOFF PASS, 28
passed (the record check now compares the figures with ``runs/signoff.csv`` and passes);
not applicable: frozen, macros, antenna, rebuilt, levels, faults.

Top
---

The top was built on those views from 00:14. Up to global route it repeats run 025 to the
cell: the same clock-tree lines (tile pins 323.7 ps, banks from 12.6 ps early to 1.9 ps late
of their aims, 331 delay cells), the same 27,260 cells without taps and no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to global route
     - as run 025; the pin-edge script kept 72 south and north macro edges free of V2 and V3,
       and 36 pin edges free of V3 and V4, with no grid via in a strip
     - 9 min
   * - detailed route
     - markers by iteration 15,502, 2,826, 2,075, 228, 62, 12, 12, 2, 2, 2, 0 (run 025 kept
       1 to its end, the M3 spacing at ``g_tile[3].g_bank[3]``); 13.9 GB
     - 1 h 30 min
   * - ECO stage, its own extraction before repairs
     - 2 slew violators; 19 clock pins over 60 ps and 35 over 50 ps at TT
     - 3 min
   * - ECO repairs
     - 19 clock-pin buffers on 11 nets; 651 cells added, 83 resized, 1,637 nets to route
       again
     -
   * - ECO route, try 1
     - markers by iteration 6,341, 967, 865, 12, 4, 4, 2, 2, 0; no stop on a pin; 32,692 nets
       left alone keep their wires, the router moved 489; 13.0 GB
     - 39 min
   * - final, GDS, views (one corner a session)
     - done at 02:38
     - 2 min
   * - sign-off, 8 cores, beside the own layout checks
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - 02:38 to 03:13

Top sign-off
------------

From ``build/signoff/logs/mtr_top.log`` and ``build/signoff/mtr_top/report.json`` (sign-off
1.6d), with figures written to ``runs/signoff.csv`` by ``--record``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +6.582 ps at SS, ``clu_data[218]`` to ``u_ingest/u_skid/out_data[218]``;
       hold +8.210 ps at FF, ``u_east_turn/chain_out_data[242]`` QN to
       ``u_readout/u_skid/out_data[34]`` SI; hold +15.1 ps at SS and +17.4 ps at TT; 27,636
       timed endpoints (excerpts in ``runs/026_worst_paths.txt``)
   * - clocks
     - pass: clock pin slew at most 50.849 ps at TT (limit 60), at
       ``u_readout/clear_last[1]``; port skew 19.5 ps at SS, 21.7 ps at TT and 24.8 ps at FF
       (limit 50), mean port register arrival 478.8 ps at SS
   * - routing
     - pass: no marker
   * - ir
     - pass: VDD 1.0706% (7.49 mV at bank ``g_tile[1].g_bank[1]``'s clock buffer), VSS
       1.0394% (7.28 mV at bank ``g_tile[4].g_bank[2]``'s), limit 1.5%
   * - power
     - pass: 297.81 mW on the workload at TT, each tile at its run's 9.753 mW
   * - drc
     - pass: 0 judged markers; the deck ran on 303 of the die's 1,512 windows, 33.7 min
   * - mutants
     - pass: 27 of 30 (3 more proved equivalent) and 17 of 20 in control; survivor 15 of run
       025 is caught by the geometry case's gradient-limit frame (run 028's record)
   * - lock, design, size, structure, equiv, placement, bench, crossings, coverage, grid,
       parasitics, electrical, corners, gatesim, constrained, exceptions, sdc, macros, rtl,
       lvs, levels, goals
     - pass (coverage 100% of lines and 99.5% of branches; gatesim 24 runs on the synthesized
       and final netlists, the new frame included)

27,867 standard cells at the top (limit 28,000), taps, fill and decap left out.

Release bars, top
~~~~~~~~~~~~~~~~~

``signoff run signoff/mtr_top.toml --release -j 6 --out RELEASE_TOP``, with an output folder of its own,
on the same build, started at 02:38 beside the run's own sign-off of the top and ended at
03:22: SIGNOFF PASS, 30 passed (record compared 18 figures with ``runs/signoff.csv``);
not applicable: frozen, antenna, rebuilt, faults. The two sign-off runs of the top ran on
14 cores together with the own layout checks, so their times are longer than alone.

Own checks
----------

From the output of the run's make:

* scan_shift, four_state, channels, utilization and slvt pass (SLVT: tile 18.38% of its
  50,936 cells, top 0% of 27,867).
* ir (own) passes: VDD 0.2316% in the tile and 1.071% at the top, 1.302% together; VSS
  0.2476% and 1.039%, 1.287% together (limit 2%).
* pins fails, as in run 025: bank-port wires off their pins along the band edges, 254 to 318
  of the 376 ports of each tile, worst 22.259 um (``u_tile7`` ``bank_rdata[93]``); the chain
  wire ``chain_out_data[203]`` from tile 5 to tile 6 jogs 0.155 um.
* clock_tree fails on skew at SS and three hops at FF. Flat over both levels: insertion 538.3
  ps at SS and 361.6 ps at FF (limit 595); skew 129.8 ps at SS (run 025: 127.0) and 98.1 ps at
  FF (run 025: 105.4), from bank ``g_tile[7].g_bank[2]``'s write clock (408.5 ps at SS) to
  ``u_readout/g_column[2].data[140]`` (538.3 ps); ``ring_clk`` 16.3 ps; every bank ahead of
  its tile registers (least 23.8 ps at SS, 27.1 ps at FF). At FF the west end to tile 0 is
  now -4.9 ps (run 025: -16.4), and tile 1 to tile 2 is +24.1 ps (14.0), tile 3 to the east
  turn -33.2 ps (-23.9) and the east turn to tile 4 +34.3 ps (+25.2), against 15 ps. Run
  027's record traces the gap between the tree's halves to a global-route detour of
  ``tile_clock_half_1_net``; the via keep-out of this run moved the top's routing, and the
  east half's lag grew.
* flat_timing fails on one item. Every channel hop and every bank group closes at SS and FF
  in both modes, and the FF and shift sessions pass. In the func session at SS the whole
  design has setup -7.6 ps at ``u_ingest/u_skid/out_data[218]`` from input ``clu_data[218]``,
  with 20 cluster-stream input paths below 0; sign-off gives the same path +6.6 ps. The port
  delays of ``constraints/mtr_top.sdc`` count from the register nearest the mean clock arrival
  of the registers that the session sees. Sign-off sees the top's registers (mean 478.8 ps at
  SS, reference ``u_readout/g_column[2].data[65]``); the flat session sees every tile register
  too (the 62,369 clock pins that the clock-tree check lists average 491.1 ps; reference ``u_tile0/u_raster/u_reciprocal/r0[0]``
  at 491.1 ps), so its input delays start 12.3 ps later. Run 025's flat session passed the
  same item at +6.3 ps. The check was left as it is, and the miss stands in the pending list.

Not run or not checked
----------------------

* ``make handoff-tile`` and ``make handoff-top`` ran on this build after the run (see the
  README, section Hand-off views).
* The power split by group (clock, registers, logic, macros) was computed for run 025 and
  not again; the total moved from 297.75 to 297.81 mW.
* drc ran on 303 of the top's 1,512 windows and 36 of the tile's 128, the command's draw.
* The own checks' bad-input twins were not run in this run.
