Run 045: the top's end registers balanced against the tile it holds
=====================================================================

Run 044 laid the tile out again with setup's mended issue queue and kept run 043's top,
whose clock tree had been balanced against run 042's tile views. The project's clock-tree
check then read three neighbour hops at FF over 15 ps: the chain and ring masters to tile 0
+41.0 ps, tile 7 back to them -36.5 ps and the east turn to tile 4 +15.8 ps (run 043: +34.7,
-26.7 and within 10.5 ps). Run 045 balances the top's end registers against the tile views
that the top now holds, in the top's ECO on its routed database, and signs off both levels
again. The tile is run 044's, unchanged.

What changed in the flow
------------------------

* Commit 8899d35: the tile writes, at FF, the mean clock arrival behind its clk pin of the
  332 registers that capture from its west pins and the 332 that launch into its east pins
  (``flow/tile/channel_clocks.tcl``, a ``tile-views`` target): 156.3 and 153.9 ps on run
  044's tile. The flat check on run 044 put tile 0's west registers 156.6 ps behind its pin.
  The top's ECO reads, on its extracted wires, each hop that has top registers at one end,
  and while one is over 10 ps puts a delay cell at the clock pin of the clock gate with most
  of the early group's registers; a cell goes in only while every port register stays within
  47 ps of the registers' mean at SS and FF. A port-only clock gate whose registers lie over
  40 ps ahead of the mean at SS gets a BUFx2. The ECO route also takes the net of the pin
  that stopped its first try in runs 042 to 044 (``flow/top/eco_pins.txt``) from its first
  try.
* Commits 51e1932 and d20de12: the step runs before the slew repair, and a detailed placement
  with every cell locked first sets up the detailed placer (see Starts below).
* Commits 1fdcfe7 and c3a059b: the final stage mends the last setup misses by flavour (see
  Top) and puts every wire back from a copy after its extraction.

A trial of the step outside the flow, on run 044's final top and extracted wires, gave hops
of +5.5, +0.2, +2.1 and -9.8 ps at FF from +43.7, -15.7, +18.0 and -39.8 ps (the step's own
reading, which is 2 to 3 ps more early than the flat check's), with nine cells, the port
registers within 45.7 ps of the mean at SS, setup unchanged and 426 hold endpoints under the
repair's 15 ps margin. Without the port-register cells, the guard let through only three
cells and left the masters to tile 0 at +17.3 ps: each delay cell is about 1.8 times slower
at SS than at FF, so the moved registers move the mean at SS that the ingest skid's input
registers, already 38.4 ps ahead of it, count from.

Machine and build
-----------------

The same 15-core AMD EPYC (family 25, model 1) with 47 GB as runs 042 to 044, at the
Makefile's thread counts, in a clone whose build folder was a copy of run 044's. In the
clone, ``make restamp`` dated the committed files by their commits, and every file of both
levels' build folders was then dated after them in its old order, so that make found both
levels up to date to the stages named below, which were deleted.

Starts
------

* First start, commit 8899d35, 17:30 UTC: the tile's channel clocks (1 min), then the top's
  ECO. Its hop step put its cells after the slew repair, and reading the extracted wires
  again after them put stale parasitics on the 66 nets that the slew repair had buffered
  (1,001 STA-1651 warnings). Stopped in the ECO route.
* Second start, commit 51e1932, 17:43: the step now before the slew repair. ``insert_buffer``
  stopped on SIGFPE in the detailed placer (``pointOffMacro``), as the session's first
  placement command. The make went on as ``make signoff`` does after a failed stage: it ran
  the tile's sign-off (SIGNOFF PASS, 27 passed) and, through the own checks' prerequisites,
  the top's ECO and ECO route again from commit d20de12, which the clone had by then, beside
  the third start's.
* Third start, commit d20de12, 17:55: the ECO and its route ran through. Two ECO routes of
  the same inputs thus ran side by side in one build folder, each at 8 threads (with CI for
  18 min beside them). Both wrote the same layout: the DEF that the third start's sign-off
  exported at 19:09 equals the second start's ``6_final.def`` of 19:21 (names' escapes
  aside), and the netlists are byte-identical. Sign-off of that layout: SIGNOFF FAIL on setup
  alone, -0.096 ps at SS on ``clu_data[117]`` into the ingest skid's ``out_data[117]``, where
  the ECO's setup repair had read +13.0 ps. Every other check that finished passed (clocks,
  slack at FF, lvs, routing, ir, macros and the rest); the run was stopped in its drc.
* Fourth start, commit 1fdcfe7, 19:32: the final stage with the flavour step (below), the
  tile's sign-off again (SIGNOFF PASS, 27 passed, 19:32 to 19:48), then the top's sign-off,
  which failed lvs and routing (31,308 minimum area and corner spacing markers): the stage had
  written its database again after its extraction, whose rewritten wires the routing check
  reads as broken. Stopped.
* Fifth start, commit c3a059b, 20:05: the final stage puts every wire back from a copy after
  the extraction and writes the hand-off files after the flavour step; then the top's
  sign-off with the layout checks beside it and the own checks after it, as ``make signoff``
  runs them. The tile's sign-off of the fourth start stands for the tile. The script ended with
  status 1, from flat timing alone (below).

Tile
----

Run 044's tile, unchanged. Channel clocks at FF: west capture 156.3 ps, east launch 153.9 ps
behind the clk pin. Sign-off (fourth start, 6 cores): SIGNOFF PASS, 27 passed, with run 044's
figures: setup +5.862 ps at SS, hold +5.199 ps at FF, 10.33 mW, 30,896 timed endpoints.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 045
     - Wall time
   * - ECO
     - ``clock_pad_48`` stepped from HB2xp67 to BUFx2, as in runs 043 and 044. Hops on the
       extracted wires before the step: +39.8, -12.6, +15.1 and -36.3 ps (masters to tile 0,
       tile 3 to the east turn, the east turn to tile 4, tile 7 to the masters). Cells:
       HB4xp67 and BUFx2 at the chain master's chain gate, HB4xp67 at the ring bridge's
       receive gate, HB1xp67 at the east turn's chain gate (all LVT), and a BUFx2 at each of
       the ingest skid's two gates (46.1 and 40.3 ps ahead of the mean at SS). Hops after it:
       +7.6, +0.1, +2.4 and -8.3 ps; port registers within 43.2 ps (SS) and 34.2 ps (FF) of
       the mean. Then 76 slew buffers on 66 nets; hold over 922 endpoints met with 130
       buffers (run 044: 36); setup repaired from +5.35 to +13.02 ps; 1,616 cells added, 8
       resized, 2,937 nets to route again; every clock net as the step left it
     - 5 min
   * - ECO route
     - one try: the listed pin's net and 291 large nets routed again from their guides;
       markers 10,003, 1,977, then down to 0; 31,812 nets left alone kept their wires as
       routed, 860 moved by the router
     - 66 min, beside a second route of the same inputs
   * - final
     - the tiles swapped to run 044's abstract; setup by flavour: seven RVT input buffers of
       the ingest skid (``input2397`` to ``input2625``) to LVT, the worst setup at SS from
       -0.24 to +3.83 ps on the stage's own extraction, hold +6.67 ps at FF unchanged
     - 2 min

Top sign-off
------------

``signoff run signoff/mtr_top.toml --record -j 8`` (fifth start), 20:09 to 20:43, beside the
layout checks: SIGNOFF PASS, 29 passed. ``runs/signoff.csv`` holds its figures; the tile's rows
are run 044's, which the tile's sign-off of the fourth start repeated.

* slack: setup +3.968 ps at SS (func), on ``clu_data[116]`` into the ingest skid's
  ``out_data[116]``; hold +6.673 ps at FF (``u_readout/clear_last[0]`` into
  ``g_column[1].data[165]``, as in run 044), +16.7 ps at SS; 27,676 timed endpoints;
* clocks: port skew 42.9 ps at SS (``u_ring_master/u_request_fifo/read_binary[0]``, 43 ps
  ahead of the mean of 482.0 ps), 36.5 ps at TT and 35.2 ps at FF, against 50 (run 044:
  38.4, 38.9 and 40.2 ps); clock pin slew at most 49.2 ps at TT;
* electrical: worst slew 305 ps at SS at ``u_east_turn/_588_/Y`` (limit 320);
* routing (0 opens, shorts or violations), drc, lvs, macros, static drop VDD 1.038% and VSS
  1.133%, power 302.45 mW, bench, gate simulation, equivalence, coverage (100% of lines,
  99.51% of branches), mutants (27 of 30 and 18 of 20) and the rest pass; 28,933 placed cells
  (run 044: 28,352), 16,130 cells in sign-off's size count.

Worst paths: ``runs/045_worst_paths.txt``. Picture of the routed top:
``runs/045_top_route.png``.

Own checks
----------

Run as ``make signoff`` runs them (fifth start): the layout checks beside the top's sign-off,
then flat timing, the clock tree check and the added static drop.

* pass: scan shift (every chain of both levels as recorded), four-state, pins, channels,
  utilization, SLVT (tile 19.27%, top 0%), and the added static drop (VDD 0.357% in the tile
  and 1.038% at the top, 1.395% together; VSS 0.290%, 1.133% and 1.423%; at most 2%);
* clock tree: pass. Every neighbour hop within 15 ps at FF: the chain and ring masters to
  tile 0 +8.1 ps, tile 7 back to them -9.1 ps (run 044: +41.0 and -36.5 ps), tile 3 to the
  east turn -1.2 ps and the east turn to tile 4 +3.5 ps (run 044: -13.5 and +15.8 ps), every
  tile-to-tile hop as in run 044 (within 6.5 ps). Skew 94.8 ps at SS and 81.2 ps at FF,
  insertion 526.2 ps, every bank ahead of its tile registers (least 12.7 ps at SS, 24.5 ps at
  FF). The ECO's own reading of the four end hops after its cells (+7.6, +0.1, +2.4 and
  -8.3 ps, before its route) is within 1.3 ps of the check's.
* flat timing: func at SS passes (setup +4.0 ps at ``clu_data[116]``, sign-off's path; hold
  +5.8 ps at ``u_ring_master/u_bridge/rx_data[25]``). func at FF fails on hold at two
  channels into the top's end registers: tile 3 to the east turn -2.6 ps
  (``u_tile3/u_chain_node/chain_out_data[229]`` into ``u_east_turn/chain_out_data[229]``, 5
  endpoints under zero) and tile 7 to the ring master -0.9 ps (into
  ``u_ring_master/u_bridge/rx_data[25]``, 1 endpoint). On the east turn's path the data takes
  52.7 ps from the tile's register to the east turn's, with no top cell between, and the
  capture clock, now behind the HB1xp67 at the east turn's chain gate, comes 42.8 ps after the
  launch clock. Every other channel and all 64 bank groups pass. Shift mode: at SS it passes; at FF
  it fails on the same two paths with the same figures.

The ECO's hold repair met every hold path with 15 ps of margin on its own estimate, and
sign-off, which reads the tile through its timing view as the ECO does, passes hold at FF at
+6.7 ps (elsewhere); flat over both netlists these channel paths miss. How far the tile's
timing view and the flat netlist differ on them was not measured in this run.

What stays
----------

* Flat timing's two hold misses at FF are the flat_timing row of ``signoff/pending``; the
  clock_tree row comes out, since the clock tree check passes. What is left is a hold repair
  of those channel paths against the flat reading.
* The top's setup margin fell from +6.2 to +4.0 ps, and port skew at SS rose from 38.4 to
  42.9 ps: the hop cells moved 559 registers later, and with them the mean that the port
  budgets count from. The ECO read the ingest inputs at +13.0 ps after its repairs; sign-off
  read -0.1 ps before the flavour step. That difference was not traced.
* The ECO's hold repair used 130 buffers against run 044's 36, and the top places 28,933
  cells against the 28,000 of the locked limits.
* The layout of ``main`` is not one clean run; a clean ``make signoff`` of ``main`` has not
  been run. The starts above show that a stage left failed inside ``make signoff`` lets the
  own checks' prerequisites start the failed stages again beside a later make.
* ``duplicates`` lists the new channel-register walk in ``flow/common/eco.tcl`` beside the
  same shape in the flat timing check and ``flow/tile/channel_clocks.tcl``; the flow and
  the checks are kept apart, so it stays.
