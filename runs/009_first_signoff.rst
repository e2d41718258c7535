First sign-off runs
===================

``signoff run`` with every check, both modes, on the routed tile of run 007 and the routed top
of run 008. The tile was run twice on the same database, the second time with ``--record``,
which wrote ``runs/signoff.csv``. Its verdicts were the same in both runs.

Tile
----

::

   SIGNOFF FAIL mtr_tile (not signed off): 23 passed; failed: rtl, structure, electrical
   figures: setup_slack_ns=0.022565 hold_slack_ns=0.002689 power_mw=8.8939 cell_area_um2=7341.3
            ir_drop_pct=0.329 clock_latency_ns=0.277 clock_skew_ns=0.0548 router_violations=0

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, placement, grid
     - pass; no router violation
   * - slack, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass; setup +22.6 ps at SS, hold +2.7 ps at FF, clock latency 277 ps and skew 54.8 ps at SS
   * - power, ir
     - pass; 8.89 mW at TT on the workload, 0.33% static drop against the tile's 0.5%
   * - bench, gatesim, equiv, crossings, coverage, mutants, size, design, lock
     - pass
   * - rtl
     - fail: 99 of 7,347 registers not matched to the RTL (reciprocal stages 2 and 3, walker depth sums)
   * - structure
     - fail: 128 unread inputs, the ID half of each bank read word, which only the top reads
   * - electrical
     - fail: 27 clock-gate test enables on one scan_en branch at 0.366 ns against 0.32 ns at SS

The flow's own report after routing showed hold at -20.5 ps (SS) on placement-era wire
estimates mixed with its extraction; the sign-off extraction gives +2.7 ps at FF. A scripted
routing ECO for the slew was tried: ``repair_design`` on the extracted wires found the net and
changed nothing, and a split of the clock-gate enables onto their own buffer routed again with
711,165 violations after the first pass, because the incremental global route had no routes of
the other nets in memory. It was stopped and is not in the flow.

Top
---

The top of run 008 was built on the tile views of its clock-tree database. The sign-off run,
against the routed tile's views, ended ``SIGNOFF FAIL mtr_top: 16 passed`` with setup -61.3 ps
and hold -56.6 ps, and found:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, placement, grid, corners, parasitics, bench, coverage, mutants, size, design, lock, sdc, constrained, exceptions, goals
     - pass; drc took 50 minutes of the 66-minute run
   * - equiv
     - fail: 8 of 9,716 macro inputs differ from the synthesized netlist: the four ``scan_in`` of
       ``u_tile0`` (the top's scan segment comes ahead of tile 0) and the clock pins of the four
       cluster SRAMs
   * - gatesim, power, ir
     - fail: every bench run fails on the final netlist (the synthesized one passes), so the
       workload for power and drop cannot run
   * - slack
     - setup -61.3 ps at SS (9 endpoints, readout column data), hold -56.6 ps at FF (414
       endpoints, first the east turn's scan links)
   * - clocks
     - fail: port skew 50.9 ps against 50 ps at SS; clock slew 212 ps against 60 ps at TT on 36 pins
   * - electrical
     - fail: 139 pins over the slew limit at SS, worst 0.78 ns on a readout column data input
   * - routing
     - fail: the 11 violations that detailed routing left after its 20 iterations (8 end-of-line
       keep-out on M4, 3 spacing on M3 against ``VSS``)
   * - rtl
     - fail: 1,255 of 3,360 registers' next states differ from the RTL, and 92 macro inputs
   * - macros
     - fail: the tile LEF differs from the one the top was built with (the clock-tree
       database's abstract, whose obstructions end 0.49 um lower)
   * - levels
     - fail: the tile has no passing run of its own on this GDS
   * - record
     - error: no row for the top in ``runs/signoff.csv`` yet; it needs a whole run with
       ``--record``
   * - crossings, structure
     - fail: no ``[[crossing]]`` entries, and 32 constant ``vis_data`` bits; both are now listed in
       the configuration with their reasons, and pass when run alone on the same netlist

The clock pins of the cluster SRAMs were hung on the nearest leaf of the top's register
tree, and that leaf could sit behind a clock gate, so the SRAMs were clocked only when an
unrelated gate was open. That explains the equivalence miss on their clock pins and, very
likely, the failing gate-level runs. The clock-tree script now takes leaves only from
ungated branches. The register mismatches at the rtl check were not analysed.

An odb query confirms it: in the routed top all four cluster SRAMs' clock nets lead back to a
clock gate, and in a rebuild of the top's clock tree with the mended script, on the routed
tile's views, none does (``gated=0`` for all four, 15 buffers deep). That rebuild was still
routing when this record was written; its global route gave setup -16.1 ps at SS and hold
-56.6 ps at FF on global-route parasitics.

Checks of our own on these layouts
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - scan shift
     - final netlists of both levels
     - pass: four tile chains (1,843 and 1,844), four top chains of 15,557 to 15,565 and the
       ring chain of 312 shift by their recorded lengths
   * - four-state
     - routed tile netlist, the top's global-route netlist
     - fail: ``clu_ready`` unknown 400 cycles after ``rst_n`` rose; no beat taken
   * - clock tree, SS
     - sign-off netlists and SPEF of both levels
     - insertion up to 682.5 ps and skew 340.9 ps (fail); ``ring_clk`` skew 16.5 ps and bank
       clocks at least 150 ps ahead of their tile registers (pass)
   * - clock tree, FF
     - as above
     - insertion up to 426.2 ps (pass), skew 210.7 ps (fail); the six tile-to-tile hops within
       14.9 ps (pass); the west end's and the east turn's hops 24.2 to 61.0 ps apart (fail)
   * - pins
     - routed top
     - chain and ring pins at 0 offset; chain wires jog 0.15 um in each channel once or twice;
       bank-port wires up to 138 um off their pins (fail)
   * - flat timing, SS, func
     - as the clock tree
     - setup -61.3 ps (readout column data) and hold -45.0 ps (east turn) over the design; every
       tile-to-tile hop and every bank input and output passes (least hold 49.8 ps on bank read
       data); the hop from tile 3 into the east turn misses hold by 45.0 ps
   * - flat timing, FF, func
     - as the clock tree
     - hold -56.6 ps over the design, as sign-off reads the top alone; tile-to-tile hops and all
       bank ports close; the hops into the east turn (-46.1 ps) and into the west end (-29.9 ps)
       miss hold. The shift-mode sessions had not finished when this record was written
   * - channels, utilization, SLVT
     - routed databases
     - pass: 5.1 to 6.8 um and empty; 57.72% placed and 61.67% routed; tile 17.0%, top 0%

The skew figure counts the banks, which this plan clocks about a tile insertion early.
