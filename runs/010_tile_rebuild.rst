Tile rebuild after the first sign-off
=====================================

The tile was rebuilt from synthesis with the RTL changes that the first sign-off run asked
for (the bank read ports narrowed to the depth, the reciprocal's table read ahead of its
register) and with four flow changes aimed at the routing time and the clock budget. All
figures are from this build (commit 0fff9f0 for the flow, d48f66e for the RTL) at 10
threads.

Flow changes
------------

* Global placement at a target density of 0.65 with routability inflation, in place of 0.70.
  The first route spent two hours on its last markers, all in the vertex store.
* Global route keeps more of M2 and M3 free (adjustments 0.5 and 0.4, the other layers 0.25).
  Of the first route's 20,863 first-pass markers, 5,748 were M2 end-of-line keep-outs.
* The double-spacing rule stays on the tree from the clk port only. The trees behind clock
  gates lose it, because the last markers of the first route sat on them.
* SLVT clock buffers, for the insertion delay across the hierarchy.

Global route had no overflow, and more wire went up to M4 and M5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              197922        123219           62.26%             0 /  0 /  0
   M3              328944        158538           48.20%             0 /  0 /  0
   M4              331379        150896           45.54%             0 /  0 /  0
   M5              317098         51003           16.08%             0 /  0 /  0
   M6              202884         67359           33.20%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - This run
   * - Detailed route time
     - 3 h 28 min
     - 26 min
   * - Markers after iterations 0, 1, 2, 3
     - 20,863, 4,146, 3,225, 270
     - 14,946, 2,170, 1,636, 51
   * - Iterations to zero markers
     - 12
     - 7
   * - Flop clock arrivals at SS, clock tree stage
     - 279 to 329 ps
     - 236 to 280 ps
   * - Hold buffers at the clock tree stage
     - 2,223
     - 2,226
   * - Setup at SS, global route
     - +5.0 ps
     - +6.3 ps
   * - Hold at FF, global route
     - +5.1 ps
     - +5.0 ps

Sign-off
--------

``signoff run signoff/mtr_tile.toml --record`` on this build: 23 checks pass, among them
drc, lvs, routing, equiv, gatesim, slack (setup +8.6 ps, hold +2.2 ps), clocks, ir, power
(9.65 mW), coverage and mutants. Three did not:

* structure failed only on its pending row: the 128 unread inputs are gone, so the row was
  removed.
* rtl: 6 of 7,400 registers with changed next states, down from 99 unmatched. They are the top
  bits of the walker's carry-save depth pairs, which synthesis restructures. They are now
  listed under ``[[retimed]]``.
* electrical: 18 pins over the 0.32 ns slew limit at SS, worst 0.352 ns, all on one 45-load
  select net of the vertex store driven by a BUFx6f placed by the repair. The scan_en branch
  of the first route is fixed.

The electrical miss goes to a routing ECO stage (``flow/common/eco.tcl``): the routed
database's global routes are rebuilt, slew is repaired with a 25% margin on extracted wires,
then hold and setup, and the design is routed again from the new global routes. Its result is
in the next record.
