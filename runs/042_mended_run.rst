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
