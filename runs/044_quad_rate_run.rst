Run 044: the tile with setup's issue queue mended, and the top's ECO again on run 043's routed top
===================================================================================================

Run 044 lays out the RTL of commit 23b11dc, in which setup's issue queue reopens as soon as,
less the item that leaves it in the next cycle, it has room for the items that the decoder
admitted in the last two cycles and one more (the RTL freeze table). Only the tile's RTL
changed. It ran on the same 15-core AMD EPYC (family 25, model 1) with 47 GB as runs 042
and 043, at the Makefile's thread counts, in a clone of 23b11dc whose build folder held a
copy of run 043's top and no tile:

* Tile: ``make tile-final tile-views`` from synthesis, 8 threads, 10:33 to 12:01 UTC (88 min,
  beside the function checks of the new RTL).
* Top: run 043's databases up to the detailed route (``5_2_route.odb``, which run 043 took
  from run 042's clean build of 34fdb84) were dated after the new tile's views in flow order,
  and the top's ``5_3_eco*``, final and view files deleted. The clone was then brought to
  e7ea301 (the bench's quad rate test; no flow file changed) and ``make signoff
  SIGNOFF_FLAGS=--record`` run from 12:05. Make found the tile up to date and built the top
  from its ECO on, with the new tile's views at all three corners.

The top's routed database held the tile abstract of run 042 until its final stage (below).
The new tile's abstract has the same signal pins, byte for byte; it differs only in its VDD and VSS stripes on M6 (1.080 to
157.194 um against 1.188 to 157.032 um) and in the height of its obstruction (78.413 um
against 78.359 um). In run 043's routed top no wire or via of the top on M1 to M6 lies within
60 nm of the band between those two heights over any tile (a scan of run 043's ``6_final.def``
over both rows), and the top could draw nothing but its own power vias on M6 over a tile
before. Sign-off's drc and lvs check the merged GDS with the new tile's layout.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 044
     - Run 043 (run 042's tile)
   * - synthesis
     - 47,241 cells
     - 46,928
   * - detailed route
     - 0 violations after the last iteration, 33 min
     - 0, 31 min
   * - ECO
     - 12 slew buffers on 8 nets; hold -0.19 ps over 15 endpoints met with 16 buffers; setup
       +2.01 ps repaired to +5.66 ps with one resize (the vertex store's ``g_entry[13]``
       clock gate enable); the second slew repair found nothing on 59 changed nets; no cell
       on a clock net changed (6 min)
     -
   * - ECO route
     - try 1 stopped on DRT-1231 at ``u_ring_node/gap_count[10]``'s SE pin (7 min); try 2
       routed that net again and ended with 0 violations (16 min)
     -

Sign-off, 6 cores, 12:05 to 12:28, beside the top's ECO: SIGNOFF PASS, 27 passed. Setup
+5.862 ps at SS (run 043: +13.292 ps), on ``u_loader/store_entry[1]`` into the vertex store's
``g_entry[13]`` clock gate; hold +5.199 ps at FF; 10.33 mW at TT on the workload (clock 5.07
mW); 30,896 timed endpoints; 51,840 placed cells, 62.94% of the core; static drop 0.357% (VDD)
and 0.290% (VSS); worst slew 268.9 ps; port skew at most 25.6 ps; clock pin slew at most 41.4
ps; coverage 100% of lines and 99.17% of branches; mutants 30 of 30 and 19 of 20 (survivor
108, the ring node's gap counter reset value, as before).

Picture of the routed tile: ``runs/044_tile_route.png``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 044
     - Wall time
   * - ECO
     - the same steps and counts as run 043: ``clock_pad_48`` stepped from HB2xp67 to BUFx2;
       76 slew buffers on 66 nets; hold over 717 endpoints met with 36 buffers; setup
       repaired to +10.13 ps; the second slew repair found nothing on 2,028 nets; 1,035 cells
       added, 22 resized, 2,038 nets to route again. Its ``5_3_eco_repair.odb`` has run 043's
       SHA-256 digest: the new tile's views changed no decision of the top's ECO
     - 5 min (12:05 to 12:10)
   * - ECO route
     - try 1 stopped on DRT-1231 at ``u_ring_master/u_request_fifo/g_entry[1].word[28]``'s D
       pin, as in runs 042 and 043; try 2 routed that net again: markers 11,115, 1,984,
       1,710, 47, 7, 7, then 0
     - 54 + 68 min (12:10 to 14:12)
   * - final, GDS, picture, views
     - ``5_3_eco.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.spef`` (its date line
       aside) equal run 043's byte for byte; the GDS takes the new tile's
     - 2 min

The top's layout is therefore run 043's, with the new tile placed in it. The picture is run
043's (``runs/043_top_route.png``, unchanged).

First top sign-off, inside the make, from 14:14: stopped at 14:31 after the macros check failed
with "lef/mtr_tile: 14 differences from the LEF that the layout was made with" (the
obstructions on the twelve layers and the VDD and VSS pins). The routed top had kept the tile
abstract that it was routed with. Every check that had finished by then passed (size,
structure, equivalence, bench, crossings, coverage, placement, grid, gate simulation, power,
parasitics, electrical, slack, corners, rtl, constrained, clocks, exceptions, ir, sdc, lvs,
routing).

Commit 2d931e2 makes the final stage take the tile's LEF as it is now: where only obstructions
or power pin shapes differ, every tile instance swaps to the new abstract and the top keeps its
wires; a different outline or signal pin stops the stage. On a copy of this LEF with
``tile_id[1]`` moved by 0.192 um the stage stops with "tile abstract: signal pin tile_id[1]
differs from the routed top's", as it must. In the clone, ``flow/common/final.tcl`` was dated
back to before the tile's final stage (the new lines act only at the top), the top's final and
view files deleted and ``make top-final top-views`` run (14:32 to 14:35): "tile abstract:
obstructions, VSS, VDD differ from the routed top's; 8 instances take the new abstract". The
DEF, netlist and parasitics it wrote equal run 043's (the SPEF's date line aside). The top's
sign-off and own checks were then run as ``make signoff`` runs them: ``signoff run
signoff/mtr_top.toml --record -j 8`` with the layout checks beside it, then flat timing, the
clock tree check and the static drop.

Top sign-off
------------

``signoff run signoff/mtr_top.toml --record``, 8 cores, 14:35 to 15:23 (drc 45 min of it), on
the refreshed final database: SIGNOFF PASS, 29 passed. ``runs/signoff.csv`` holds its figures
and the tile's.

* slack: setup +6.152 ps at SS (func), hold +6.701 ps at FF, +16.7 ps hold at SS, 27,676
  timed endpoints, on run 043's paths (``u_readout/read_index[60]`` into the readout columns'
  ``data[200]``; ``u_readout/clear_last[0]`` into ``g_column[1].data[165]``'s scan input);
* macros: pass, the tile abstract now the one that the layout holds;
* clocks: port skew 38.4 ps at SS, 38.9 ps at TT and 40.2 ps at FF, 0 of 745 port registers
  over 50 ps; clock pin slew at most 49.2 ps at TT;
* electrical: worst slew 305.4 ps at SS at ``u_east_turn/_588_/Y`` (limit 320);
* power 302.44 mW (each tile counted with its own 10.33 mW), static drop VDD 1.038% and VSS
  1.133%, drc (0 judged markers), lvs, routing (0 opens, shorts or violations), bench with the
  quad rate case, gate simulation, coverage (100% of lines, 99.51% of branches), mutants (27 of
  30 and 18 of 20, survivors 9, 17, 23, 100 and 107) and the rest pass; 28,352 placed cells,
  16,130 cells in sign-off's size count.

Function of the mended RTL
--------------------------

Sign-off's function checks on commit e7ea301 in the main checkout (``signoff run ... --only
lock,design,bench,coverage,mutants``), 6 cores each, beside the tile's flow:

* top: bench 16 of 16, coverage, mutants 27 of 30 and 18 of 20 (survivors 9, 17 and 23 of the
  full draw and 100 and 107 of the control draw, in the chain master, ring bridge, east turn
  and bank band; none in the tile);
* tile: bench 15 of 15, coverage 100% of lines and 99.17% of branches, mutants 30 of 30 and 19
  of 20 (survivor 108, as before).

The bench's quad rate case (in the ``frames`` run) fails on commit e13c894's RTL with five
errors, for example "quad rate, two-quad groups: first vis_valid 29 cycles after the twin's,
24 expected", and "back to back with 111 quads in tile 7: 134 idle cycles, 132 expected". On
the mended RTL it prints 24, 72, 360 and 75 cycles for the four arrangements, exactly their
extra quads, and 85 and 132 idle cycles between the back-to-back frames.

The workload run is shorter: the sign-off's power check reads 28,178.3 ns of workload at
1 ns against run 043's 29,518.3 ns (1,340 cycles, 4.5% fewer). The bench's
``bench_cluster_cycles`` figure goes from 47 to 48 (limit 48), from tile 1 alone. A probe
outside the repository, which traced tile 1's decoder and setup in the workload run on both
RTLs, shows why: the last cluster's first issue comes 30 cycles after the last issue of the
cluster before it on both, but with the mended queue the walker is still on that cluster's
triangles when the last cluster starts. It holds setup in three of the last cluster's first four
issue cycles, and the decoder waits one cycle at the fourth issue, so the first and last issue
are 48 cycles apart. On e13c894's RTL the holds came before the first issue.

Own checks
----------

Run as ``make signoff`` runs them, on this build: the layout checks beside the second top
sign-off, then flat timing, the clock tree check and the added static drop.

* pass: scan shift (every chain of both levels as recorded), four-state, pins (every chain,
  ring and bank-port wire at 0.000 um), channels, utilization (57.99% at floorplan, 58.15%
  placed, 62.94% final), SLVT (tile 19.27%, top 0%), and the added static drop (VDD 0.357% in
  the tile and 1.038% at the top, 1.395% together; VSS 0.290%, 1.133% and 1.423%; at most 2%);
* flat timing: all four sessions pass (func and shift at SS and FF), every hop and bank group
  included; func at SS setup +6.2 ps at the readout columns' ``data[200]`` (sign-off's path);
  the thinnest hold +5.2 ps at FF inside tile 1 (setup's ``id_4[22]``, the tile's sign-off
  path), and +11.9 ps at the east turn's ``chain_out_data[58]`` among the hops (run 043: +2.5
  ps at ``chain_out_data[207]``);
* clock tree: skew 94.6 ps at SS (limit 100) and 82.0 ps at FF and insertion 526.0 ps, as in
  run 043; every bank ahead of its tile registers (least 12.7 ps at SS, 24.6 ps at FF); every
  tile-to-tile hop within 6.5 ps at FF. It fails on three hops at FF: the
  chain and ring masters to tile 0 +41.0 ps, tile 7 back to them -36.5 ps (run 043: +34.7 and
  -26.7 ps) and the east turn to tile 4 +15.8 ps (run 043: within 10.5 ps). The top is run
  043's byte for byte, so the change comes from the rebuilt tile's own clock tree, which moved
  its port registers against the top's.

What stays
----------

* The three hops are the clock_tree row's in ``signoff/pending``, with this run's figures.
* The layout of ``main`` is not one clean run: the top was placed and routed against run 042's
  tile abstract, and only swapped to the new one after its ECO route. A clean ``make
  signoff`` would route the top against the new abstract and build its tree against the new
  tile's; it has not been run.
* Both ECO routes stopped once on DRT-1231 (the top on run 042's and 043's pin, 54 min; the
  tile on ``u_ring_node/gap_count[10]``'s SE pin, 7 min). The cause is not traced.
* The tile's setup margin fell from +13.3 to +5.9 ps with the new placement, on a loader path
  into a vertex store clock gate that the RTL change does not touch.
* The mended queue reads the decoder's admissions, so an overfull queue would need both the
  decoder and setup to be wrong together. No formal proof of the queue's bound was run; the
  bench's runs, including the stall and quad rate cases, fill and drain it and compare every
  readout beat with the model.
