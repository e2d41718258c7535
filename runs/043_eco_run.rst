Run 043: the top's ECO again on run 042's routed top, with the clock delay cell step and a second slew repair
==========================================================================================================

Run 043 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit f110075 whose build
folder is a copy of run 042's (run 042's record), at the Makefile's thread counts, on the
same 15-core AMD EPYC (family 25, model 1) with 47 GB, started at 06:38 UTC. It builds the
top again from its ECO stage on, on run 042's ``5_2_route.odb``, so the layout carries the
same two design changes as run 042 (the cluster-buffer mend and the SRAM hold derate).

The ECO stage (``flow/common/eco.tcl``) differs from run 042's in three ways:

* commit 0696706: the setup repair leaves every cell on a clock net alone;
* commits de0ec86, ba6e24b and f110075: on the extracted wires of the routed top, a clock
  delay cell before port registers (those that take an input port or drive an output port)
  steps down to the next faster master of the same or a smaller footprint (HB4xp67, HB2xp67,
  BUFx2) while the latest register behind it is over 35 ps after the mean of the top's
  registers at SS and the earliest no more than 20 ps ahead of it. The step is made before
  the parasitic estimate;
* after the hold and setup repairs, the nets that they changed are repaired for slew again
  with 25% of margin, every other net kept as it is.

How the build folder was reused:

* ``make restamp`` dated every file by its last commit. The dates of ``flow/common/eco.tcl``
  and ``flow/common/clock_nets.tcl`` were then set back to before the tile's ECO, and the
  top's ``5_3_eco*`` files were deleted, so that make built the top from its ECO on and took
  the tile as run 042 left it.
* That the tile needs nothing new was run, not assumed: the tile's ECO stage with this
  ``eco.tcl`` (8 threads, in a scratch folder, on run 042's tile ``5_2_route.odb``) wrote a
  ``5_3_eco_repair.odb`` with run 042's SHA-256 digest (b4df4f52...). Its new steps changed
  nothing in the tile: no delay cell step (top only) and no buffer from the second slew
  repair on the 55 nets that the repairs changed.

Two starts stopped before this one, each in its first minutes, and were mended:

* commit de0ec86: the walk behind a delay cell stopped on the tree builder's dummy loads
  (``clkload*``), whose outputs drive no net ("invalid command name NULL"). Commit ba6e24b
  skips them and counts only cells before port registers: with every late delay cell
  stepped, a probe on run 042's database also stepped the readout columns' data gate and
  read setup -17.8 ps on the read index paths into those columns at the estimate;
* commit ba6e24b: a master swapped after the parasitic estimate stopped the first slew repair
  on EST-0104 ("inconsistent parasitics state"). Commit f110075 swaps on the extracted wires
  first and then makes the estimate; tested on run 042's database up to the first slew repair.

Tile
----

Not rebuilt (above). Sign-off, 6 cores, 06:39 to 06:56, beside the top's ECO: SIGNOFF PASS,
27 passed; setup +13.292 ps at SS, hold +5.055 ps at FF, 10.054 mW, 30,892 timed endpoints,
as in runs 037, 039 and 042.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 043
     - Wall time
   * - ECO
     - on the extracted wires, setup +0.12 ps at SS and hold -41.36 ps at FF, as run 042;
       one delay cell stepped: ``clock_pad_48`` (the readout skid's head gate, 233 registers
       +18.3 to +61.0 ps after the mean of 473.8 ps at SS) from HB2xp67 to BUFx2; of the other
       21 delay cells before port registers none qualified. Then setup +0.75 ps and hold
       -26.18 ps at FF over 717 endpoints (run 042: 824). Slew repair 76 buffers on 64 nets;
       hold met with 36 buffers (run 042: 64); setup repair to +10.13 ps, 14 cells to another
       threshold voltage, one buffer removed and one inserted; the second slew repair found
       nothing on the 2,028 changed nets; no cell on a clock net changed. 1,035 cells added,
       22 resized, 2,038 nets to route again
     - 4 min (06:39 to 06:43)
   * - ECO route
     - try 1 stopped on DRT-1231 at ``u_ring_master/u_request_fifo/g_entry[1].word[28]``'s D
       pin, the pin of run 042's first try, on a net that the ECO did not change; try 2
       routed that net and 292 large nets again: markers 11,115, 1,984, 1,710, 47, 7, 7,
       then 0
     - 42 + 54 min (06:43 to 08:20)
   * - final, GDS, picture, views
     - picture ``runs/043_top_route.png``
     - 2 min (to 08:22)
   * - sign-off, 8 cores, with the layout checks beside it
     - SIGNOFF FAIL only on three pending rows under which nothing failed (below)
     - 08:22 to 09:00 (drc 37 min of it)

Top sign-off
------------

First run, inside the make (commit f110075's ``signoff/pending``): SIGNOFF FAIL, 26 passed;
failed: slack, clocks and electrical, each only on its pending rows, which the command
asked to remove: ``mtr_top:slack:setup/func/SS``, the three
``mtr_top:clocks:port_skew/func/*`` rows and the six ``mtr_top:electrical:slew/*`` rows.
Every item under them passed.

Second run: ``signoff run signoff/mtr_top.toml --record`` with its own ``--out``, 6 cores,
on the same build folder, in a checkout of commit f2257a2, which takes those rows out:
SIGNOFF PASS, 29 passed (08:35 to 09:30, drc 55 min of it beside
the first run), with the same figures.

Figures (both runs; ``runs/signoff.csv`` from the second):

* slack: setup +6.152 ps at SS (func), hold +6.701 ps at FF; +16.7 ps hold at SS. 27,676
  timed endpoints. The worst setup path is ``u_readout/read_index[60]`` into the readout
  columns' ``data[200]`` (``runs/043_worst_paths.txt``); run 042's path into
  ``u_cluster_buffer/fill_count[7]`` now meets with the setup repair's margin;
* clocks: port skew 38.4 ps at SS (the ingest skid's ``spare_data[49]``, early), 38.9 ps at TT
  and 40.2 ps at FF (the readout skid's ``out_data[169]``, late), 0 of 745 port registers
  over 50 ps (run 042: 60.2, 56.4 and 53.7 ps); clock pin slew at most 49.2 ps at TT;
* electrical: worst slew 305.6 ps at SS (limit 320) at ``u_east_turn/_588_/Y``; the net of
  run 042's two slew pins, ``u_readout/_0685_``, kept its routed wire, since this ECO's hold
  repair did not touch it;
* power 300.19 mW, static drop VDD 1.037% and VSS 1.133%, drc (0 violations), lvs, routing
  (0 markers), bench with the pauses case, gate simulation, mutants (survivors 9, 17 and 23 of
  the full draw, 101 and 109 of the control draw, as in run 042), equivalence and the rest
  pass; 28,352 placed cells, 17,527 in the synthesised netlist (sign-off's size check).

The SRAM hold derate, timed on this run's ``6_final.odb`` and ``6_final.spef`` at FF in
OpenROAD with the top's SDC, and with a copy of it without the early ``cell_check`` line:
the library hold time at the banks' inputs reads 55.0 ps with the derate and 50.0 ps without
it, and the worst hold slack at a macro input (``u_bank_band/g_tile[1].g_bank[3]``'s
``wdata_in[46]``) +13.7 ps against +18.7 ps. Run 042's final database gives the same two
figures.

Own checks
----------

Run by the make, which ended at 09:25 with status 2 for the first top sign-off and the clock
tree check, after writing both levels' stage digests:

* pass: scan shift (every chain of both levels as recorded), four-state, pins, channels,
  utilization, SLVT, and the added static drop (VDD 0.315% in the tile and 1.037% at the top,
  1.352% together; VSS 0.391%, 1.133% and 1.524%; at most 2%);
* flat timing: all four sessions pass (func and shift at SS and FF), every hop and bank group
  included; func at SS setup +6.2 ps at the readout columns' ``data[200]`` (sign-off's path),
  func at FF hold +2.5 ps at the east turn's ``chain_out_data[207]``, the thinnest;
* clock tree: skew 94.6 ps at SS (limit 100; run 042: 103.2 ps), from cluster-buffer SRAM
  ``g_pair[1].g_half[1]`` at 431.4 ps to the readout columns' ``g_column[2].data[73]`` at
  526.0 ps, and 82.0 ps at FF; insertion 526.0 ps; every bank ahead of its tile registers
  (least 12.5 ps at SS, 24.0 ps at FF); every tile-to-tile hop and both east-turn hops within
  10.5 ps at FF. It fails on the west end only, as in run 042: the chain and ring masters to
  tile 0 +34.7 ps and tile 7 back to them -26.7 ps at FF.

What stays
----------

* The west end's two hops are the clock_tree row's in ``signoff/pending``. The rows for
  setup, port skew, slew and flat timing are taken out, since nothing fails under them. The west end's registers sit on leaves
  of their own, ahead of the tile tree's column.
* The top's ECO route stops on the same pin in its first try in runs 042 and 043 (about
  45 min each), on a net that the ECO leaves alone; the cause is not traced.
* The readout skid's and the readout columns' gated trees are still balanced on placement
  estimates; the delay cell step mends only the cells before port registers, on routed wires.
* The second slew repair found nothing in this run; it is not seen to mend a net like run
  042's, which the hold repair here did not touch.
