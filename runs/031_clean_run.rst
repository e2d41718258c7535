Clean run of one commit with the corrected flat-timing check
============================================================

Run 031 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit f54910b with an
empty build folder, at 8 threads (the tile's sign-off at 6 cores), started at 04:40 UTC. No
commit came into the clone while it ran. Its flow files are those of run 026 (aa4eeb7 and
every commit up to f54910b change no file that a flow stage reads), and its own checks are
those of f54910b, whose flat-timing sessions take the hand-off constraints of their mode and
corner (run 029's record). Scratch trials of the top's clock tree (run 030) ran beside it on
the same machine, at 3 to 8 threads, so its wall times are longer than run 026's.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to global route
     - as run 026
     - 04:40 to 04:54
   * - detailed route
     - 0 markers
     - 22 min
   * - ECO repairs
     - 71 cells added, 144 nets to route again; no clock-pin buffer
     - 4 min
   * - ECO route, try 1
     - DRT-1231 on ``u_vertex_store/g_entry[13].value[30]$_DFF_P_/SE``, as in runs 023, 025 and
       026
     -
   * - ECO route, try 2
     - 0 markers; 50,688 nets left alone keep their wires, the router moved 9
     - to 05:39
   * - final, GDS, views (one corner a session)
     - done at 05:42
     - 3 min
   * - sign-off, 6 cores, beside the top's flow
     - SIGNOFF PASS: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
       faults, record
     - 05:42 to 05:59

The tile's LEF, its three Liberty views, its final DEF and netlist are byte-identical to run
026's; its SPEF differs only in its ``*DATE`` line, and its GDS in 1,254 bytes, the structures'
time stamps. Sign-off figures (``build/signoff/logs/mtr_tile.log``): setup +8.742 ps at SS,
hold +5.015 ps at FF, 9.753 mW on the workload, 46,928 cells at synthesis, 30,892 timed
endpoints, mutants 30 of 30 and 19 of 20 in control (survivor 109, argued in run 017's record);
the same as runs 021 to 026.

Top
---

The top was built on those views from 05:42. Every stage repeated run 026: the clock-tree
stage's figures, the router's marker counts by iteration, the ECO's repairs and the ECO
route's. Its final DEF and netlist, LEF and Liberty views are
byte-identical to run 026's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis to global route
     - as run 026: 27,260 cells without taps, no overflow
     - 05:42 to 05:52
   * - detailed route
     - markers by iteration 15,502, 2,826, 2,075, 228, 62, 12, 12, 2, 2, 2, 0, as in run 026;
       13.9 GB
     - 1 h 32 min
   * - ECO stage, its own extraction before repairs
     - 2 slew violators; 19 clock pins over 60 ps and 35 over 50 ps at TT
     - 3 min
   * - ECO repairs
     - 19 clock-pin buffers on 11 nets (seven of them at tile pins, run 030's record); 651
       cells added, 83 resized, 1,637 nets to route again
     -
   * - ECO route, try 1
     - markers by iteration 6,341, 967, 865, 12, 4, 4, 2, 2, 0; no stop on a pin; 32,692 nets
       left alone keep their wires, the router moved 489; 12.9 GB
     - 39 min
   * - final, GDS, views (one corner a session)
     - done at 08:08
     - 2 min
   * - sign-off, 8 cores, beside the own layout checks
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - 08:08 to 08:39

Top sign-off
------------

From ``build/signoff/logs/mtr_top.log`` and ``build/signoff/mtr_top/report.json`` (sign-off
1.6d), with figures written to the clone's ``runs/signoff.csv`` by ``--record``. Every figure
is run 026's:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +6.582 ps at SS, ``clu_data[218]`` to ``u_ingest/u_skid/out_data[218]``;
       hold +8.210 ps at FF, ``u_east_turn/chain_out_data[242]`` QN to
       ``u_readout/u_skid/out_data[34]`` SI; hold +15.1 ps at SS and +17.4 ps at TT; 27,636
       timed endpoints; the worst paths are run 026's, whose excerpts are in
       ``runs/026_worst_paths.txt``
   * - clocks
     - pass: clock pin slew at most 50.849 ps at TT (limit 60), at
       ``u_readout/clear_last[1]``; port skew 19.5 ps at SS, 21.7 ps at TT and 24.8 ps at FF
       (limit 50), mean port register arrival 478.8 ps at SS
   * - routing
     - pass: 0 violations, 0 shorts, 0 of 35,344 signal nets open
   * - ir
     - pass: VDD 1.0706% (7.49 mV at bank ``g_tile[1].g_bank[1]``'s clock buffer), VSS
       1.0394% (7.28 mV at bank ``g_tile[4].g_bank[2]``'s), limit 1.5%
   * - power
     - pass: 297.8 mW on the workload at TT
   * - drc
     - pass; the deck ran on 303 of the die's 1,512 windows, 31 min
   * - mutants
     - pass: 27 of 30 (3 more proved equivalent) and 17 of 20 in control
   * - coverage
     - pass: 100% of 1,045 lines, 99.5% of 402 branches
   * - lock, design, size, structure, equiv, crossings, bench, placement, grid, parasitics,
       electrical, corners, gatesim, constrained, exceptions, sdc, macros, rtl, lvs, levels,
       goals
     - pass

Own checks
----------

From the output of the run's make, which ended at 08:59 with ``make: *** [Makefile:89:
signoff] Error 1``, as it must while an own check fails:

* scan_shift, four_state, channels, utilization and slvt pass (SLVT: tile 18.38% of its
  50,936 cells, top 0% of 27,867).
* ir (own) passes: VDD 0.2316% in the tile and 1.071% at the top, 1.302% together; VSS
  0.2476% and 1.039%, 1.287% together (limit 2%).
* flat_timing passes, ``RESULT PASS``, 31 items in each of its four sessions. Before them
  ``make`` wrote the top's hand-off SDC files of the functional and shift modes at slow and
  fast from this run's layout and sign-off SPEF. Worst design paths: setup +6.6 ps at SS in
  func mode (``clu_data[218]`` to ``u_ingest/u_skid/out_data[218]``, as sign-off), +154.3 ps
  at FF, +336.7 ps and +625.1 ps in shift mode; hold +15.1 ps at SS and +4.7 ps at FF in both
  modes. Every channel hop and bank group closes. These are run 029's figures on run 026's
  layout.
* pins fails, as in run 026: bank-port wires off their pins along the band edges, 254 to 318
  of the 376 ports of each tile, worst 22.259 um (``u_tile7`` ``bank_rdata[93]``); the chain
  wire ``chain_out_data[203]`` from tile 5 to tile 6 jogs 0.155 um.
* clock_tree fails, as in run 026: insertion 538.3 ps at SS and 361.6 ps at FF (limit 595);
  skew 129.8 ps at SS, from bank ``g_tile[7].g_bank[2]``'s write clock (408.5 ps) to
  ``u_readout/g_column[2].data[140]`` (538.3 ps), and 98.1 ps at FF; ``ring_clk`` 16.3 ps;
  every bank ahead of its tile registers (least 23.8 ps at SS, 27.1 ps at FF). At FF tile 1
  to tile 2 is +24.1 ps, tile 3 to the east turn -33.2 ps and the east turn to tile 4
  +34.3 ps, against 15 ps; the other seven hops pass. Run 030's record gives the causes and
  its trials.

The two failing checks have three or more recorded attempts each: the clock tree in runs
018, 027 and 030, the bank-port wires in runs 018 and 020 (four attempts).

Not run or not checked
----------------------

* ``--release`` was not run on this build; release 1.0 stays run 026's.
* ``make handoff-tile`` was not run. ``check-flat-timing`` made the top's four hand-off SDC
  files that it reads (func and shift, slow and fast) and the two SPEF copies they need.
* The power split by group was not computed.
* drc ran on 303 of the top's 1,512 windows and 36 of the tile's 128, the command's draw.
* The own checks' bad-input twins were not run in this run; run 029 ran the flat-timing one.
