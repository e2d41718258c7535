Run 042: the cluster-buffer mend and the SRAM hold derate in a clean build of both levels
=========================================================================================

Run 042 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder, at the Makefile's thread counts (8 for each level's flow, 6 for the tile's sign-off,
8 for the top's), started at 22:30 UTC on commit 34fdb84. That commit carries the two design
changes that this run lays out:

* the cluster buffers: while the sender pauses inside a cluster, the chain master reads the
  whole items ahead of that cluster from the filling pair, so an accepted frame end or whole
  cluster no longer waits for beats that arrive after it (the specification, section Cluster
  buffers; the design review, row M2; the README's RTL freeze table);
* the top's constraints: the typical-only views of ``fakeram_256x128`` and
  ``fakeregfile_64x64`` get the early ``cell_check`` derate of 1.10 as well as the late one,
  so every hold check at the 36 macros' inputs grows by 10%.

The machine is a 15-core AMD EPYC (family 25, model 1) with 47 GB, not the Intel Xeon of
runs 035 to 041.

Commits that came into the clone while it ran, and what read them:

* 81f254c and a58ab3f (22:41 and 23:45): the bench's pauses case (``tb/``, ``model/``,
  ``tests/cases/pauses``). No flow stage reads these files. The tile's sign-off started at
  23:43, so its bench may have read the pauses case of either commit; the top's sign-off read
  a58ab3f's.
* 9852789 and bfc2c65 (02:35 and 02:48): the ECO stage's clock sinks (below). The dates of
  ``flow/common/eco.tcl`` and ``flow/common/clock_nets.tcl`` were set back to before the
  tile's ECO, so that make did not build the tile's ECO again; the tile's ECO had passed its
  clock-net check, so those commits change nothing in it.

Tile
----

The tile's RTL did not change. Its synthesis netlist, placement, final netlist, abstract and
the three Liberty views have the SHA-256 digests of run 037's record, on this other machine
kind; its databases from the clock tree on differ from run 037's by 12 bytes in size.

* Flow: 22:30 to 23:43 (73 min, with the function checks and measuring benches beside it).
* Sign-off, 6 cores, beside the top's flow (23:43 to 00:15): SIGNOFF PASS, 27 passed; setup
  +13.292 ps at SS, hold +5.055 ps at FF, 10.054 mW, 30,892 timed endpoints, as in runs 037
  and 039. It ran again, with the same result, beside the second start of the top's ECO
  (02:49 to about 03:20).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 042
     - Wall time
   * - floorplan, grid, scan, placement
     -
     - 3 min (23:43 to 23:47)
   * - clock tree
     - 27,088 cells
     - 4 min
   * - global route
     - setup +5.06 ps at SS, hold -44.75 ps at SS and -54.96 ps at FF, no overflow, 27,361
       cells
     - 8.5 min (to 00:00)
   * - detailed route
     - markers 14,472, 2,642, 2,110, 134, 26, 11, 11, then 0 after the 8th iteration; 17.7
       GB at its peak
     - 1 h 44 min (00:00 to 01:44)
   * - ECO, first start (commit 34fdb84's ``eco.tcl``)
     - slew repair 76 buffers on 64 nets and 7 resized; hold -41.36 ps before repair, 824
       endpoints, met with 64 hold buffers; the setup repair (from +0.12 ps to its 10 ps
       margin) removed 29 buffers and resized one cell, register
       ``u_chain_master/reads_left[2]`` on clock leaf net ``clock_pad_85_net`` (SDFHx1 to
       SDFHx2); the stage then stopped on its own clock-net check
     - 4 min (to 02:04)
   * - ECO, second start (commit bfc2c65: a cell on a clock net goes back to its master)
     - the same repairs; ``reads_left[2]`` back to SDFHx1, the 944 clock nets as before;
       2,240 nets to route again, ``clock_pad_85_net`` among them (its wire was taken off
       with the resize)
     - 4 min (02:49 to 02:53)
   * - ECO route
     - try 1 stopped on DRT-1231 at ``u_ring_master/u_request_fifo/g_entry[1].word[28]``'s D
       pin in its third iteration (markers 11,309, 1,935); try 2 routed that pin's net and
       291 large nets again and ran through: markers 11,310, 1,937, 1,768, 36, 6, 6, then 0
     - 45 + 58 min (02:53 to 04:36)
   * - final, GDS, picture, views
     - picture ``runs/042_top_route.png``
     - 3 min (to 04:39)
   * - sign-off, 8 cores, with the layout checks beside it
     - SIGNOFF FAIL (below)
     - 04:39 to 05:24 (drc 41 min of it)

The top's flow ran from 23:43 to 04:39 with the ECO's two starts. The first make stopped at
02:04 on the ECO; the second, started at 02:49 on bfc2c65 in the same clone and build
folder, built only the top's ECO and what follows, ran the tile's sign-off again and ended at
05:43. The ECO's first stop and its mend cost 45 min.

Top sign-off
------------

SIGNOFF FAIL, 25 passed; failed: routing, electrical; open: slack, clocks. Figures of the
run's ``--record`` (``runs/signoff.csv``): setup -2.66 ps at SS, hold +6.83 ps at FF, 27,676
timed endpoints, 300.19 mW, 17,527 cells in the synthesised netlist.

* slack (open): setup -2.66 ps at SS in mode func, three of 13,559 endpoints, -5.5 ps in
  all. The worst path (``runs/042_worst_paths.txt``) runs from the chain master's
  ``reads_left[2]`` through its idle flag, the cluster buffers' hold of ingest and ingest's
  write enable into ``u_cluster_buffer/fill_count[7]``: the path that the mend adds. The
  ECO's setup repair had met it on its estimate by resizing ``reads_left[2]``; that register
  sits on a clock leaf net, and the ECO's clock-sink guard put it back. Commit 0696706 keeps
  the setup repair off the cells on clock nets: on this run's routed top the ECO session then
  met the same estimate (+10.1 ps) with 27 other cells resized and no clock net changed. It
  has not been routed or signed off.
* clocks (open): port skew 60.2 ps at SS, 56.4 ps at TT and 53.7 ps at FF against 50 ps, the
  readout skid's ``out_data[169]`` at 533.3 ps against the port registers' mean of 473.1 ps
  at SS, 108 of 745 port registers over (run 039: 73.6 ps). At global route the skid's leaves
  read 683.7 ps at SS against the top registers' mean of 595.7 ps (``clock_tree_grt.tcl``,
  one corner a session, 2 threads): the gated tree below the skid's clock gates is still
  balanced on placement estimates.
* electrical (failed): slew 368.7 ps at SS (349.3 at TT, 345.2 at FF; limit 320) at
  ``u_readout/_5092_/A`` and ``u_readout/place7344/A``, two loads at x = 650.8 um of net
  ``u_readout/_0685_``, which ``u_readout/last_south`` drives from x = 493.3 um beside the
  ECO's hold buffer ``hold13661``. The ECO repairs slew on its own estimate before its hold
  repair; nothing repairs it on the routed wires.
* routing (failed only on its pending row): no marker; the row ``mtr_top:routing:rules/*``
  had nothing under it and is removed.
* Passed: lock, design, size, structure, equivalence, rtl, crossings, placement, bench (the
  pauses case included), coverage, mutants (survivors 9, 17 and 23 of the full draw, as
  argued in runs 017 and 028; the new dropped-cluster pauses catch survivor 94), gate
  simulation, grid, parasitics, corners, power, macros, constrained, exceptions, sdc, ir, lvs
  and drc.

Clock figures at global route (this run's ``5_1_grt.odb``): tile pins 328.3 to 336.1 ps at
SS (7.8 ps apart; 24.9 ps in run 039), window 140.1 ps at SS and 122.0 ps at FF, banks 4.1 to
21.3 ps off their aims at SS.

Own checks
----------

Run by the make after the top's sign-off (it ended at 05:43 with status 2, for the failures
above and below):

* pass: scan shift (every chain of both levels as recorded), four-state, pins, channels,
  utilization, SLVT, and the added static drop (VDD 0.315% in the tile and 1.037% at the top,
  1.352% together; VSS 0.391%, 1.133% and 1.524%; at most 2%);
* flat timing: func at FF, shift at SS and shift at FF pass; func at SS fails on the whole
  design only, setup -2.7 ps at ``u_cluster_buffer/fill_count[7]`` (sign-off's path);
* clock tree: skew 103.2 ps at SS (limit 100), from cluster-buffer SRAM
  ``g_pair[1].g_half[1]`` at 431.4 ps to the readout skid's ``out_data[231]`` at 534.6 ps;
  84.5 ps at FF passes; every tile-to-tile hop and both east-turn hops within 10.5 ps at FF
  (run 039: four over 15 ps); the west end misses, the chain and ring masters to tile 0
  +34.7 ps and tile 7 back to them -26.7 ps; insertion 534.6 ps and every bank ahead of its
  tile registers (least 12.6 ps at SS, 24.0 ps at FF) pass.

What stays
----------

* The west end's hops and the last 3.2 ps of skew are the clock_tree row's.
* The path that the mend adds limits the top's setup at SS; the ECO fix of commit 0696706 is
  tested on this run's database at the ECO stage only.
* Port skew needs the readout skid's gated tree balanced on global routes (runs 038 and 040).
* A slew repair on the routed wires, after the ECO's hold repair, is not in the flow.
