Both levels rebuilt on the new scripts
======================================

Run 019 took the tile and then the top through the scripts of this session's commits, in
``build/`` at 8 threads, stage by stage: the tile with ``make tile-final tile-views`` from
synthesis (RTL as at commit dfc447d, before the compressor moved into the package, which
commit a4def46 proves equivalent unit by unit), and the top from its power grid on run 014's
synthesized netlist and floorplan, whose inputs did not change. The top's clock tree and
everything after it ran on the new tile's views. This record gives each class of miss from
runs 014 and 015 with its cause, its fix and what this run read.

Tile slew
---------

Run 014's tile failed electrical on 15 pins of one vertex-store select net::

   u_vertex_store/_11464_/B1               0.320000    0.340327   -0.020327 (VIOLATED)

The net had 24 loads and a BUFx2 that the fanout repair at global route had put there. On
run 014's databases the same pin read 289 ps of slew on its global route, after the repairs,
and 340 ps on the routed wire (33 fF of wire against 27 fF estimated). The repair's 20%
margin allows 256 ps, so a repair on the final global routes would have caught it: the
repair had sized the fanout buffers before their nets had routes, and nothing looked again.
The global-route stage now runs the slew repair a second time after timing repair. In this
run it found 11 nets over the margin and mended them with 20 buffers. The tile's flow also
ends with the ECO stage now, which found 7 more on its extracted wires (13 buffers) and 9
hold endpoints (9 buffers).

Tile port budgets
-----------------

``chain_out_*`` and ``ring_out_*`` had an output delay of 120 ps, which left the tile 850 ps
from its clock to the east pin, while the neighbour's input delay of 120 ps assumed the
same path took 120 ps. The budgets of one hop now add up to the period: output delay 760 ps,
input delay 240 ps (the integration notes, section Port budgets of the tile). On this run's
routed tile, on the flow's own extraction at SS, the east outputs have +45.7 ps of slack
under the new budget and the west inputs +437.1 ps.

ECO wires
---------

The ECO stage now keeps a copy and a signature of every wire that its repairs leave alone,
gives it back after the detailed route where the router changed it, and fails if any such net
ends without the wire it came with. In this run the check found nothing to keep: the stage
also ran ``pin_access`` before the incremental global route, and a count on the routed tile
showed that this takes the wires off every net::

   STEP loaded: 50334 have_routes 1
   STEP start_incremental: 50334
   STEP detailed_placement: 50334
   STEP pin_access: 50334
   STEP end_incremental: 0

Without ``pin_access`` the count stays at 50,334 through the incremental end. So the tile's
ECO routed the whole tile again from its guides, 45 min at 8 threads, from 14,578 markers in
the first pass to none. ``pin_access`` is out of the stage (commit 16e59f4), and the wire
check now fails when it has nothing to check. The top's ECO below ran without it.

Tile at sign-off
----------------

``signoff run signoff/mtr_tile.toml`` on this run's tile gave::

   SIGNOFF PASS mtr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

after a first run had failed only because the pending row of the slew pins no longer matched a
failure (``nothing fails under the pending row mtr_tile:electrical:slew/*: remove the row``),
which is removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 014
     - Run 019
   * - setup at SS
     - +3.8 ps
     - +20.5 ps (``step_y01_2[1]`` to ``normal_y_pair_3[10]``)
   * - east outputs at SS, under their budget
     - (120 ps budget)
     - +44.6 ps at ``ring_out_data[3]`` (760 ps budget)
   * - hold at FF
     - +0.7 ps
     - +4.0 ps
   * - worst slew at SS
     - 0.340 ns on 15 pins (limit 0.32 ns)
     - 0.267 ns, none over
   * - static drop
     - 0.29% VDD, 0.32% VSS
     - 0.32% VDD, 0.29% VSS (limit 0.5%)
   * - power on the workload at TT
     - 9.67 mW
     - 9.63 mW
   * - mutants
     - 29 of 30, 17 of 20 in control
     - 30 of 30, 19 of 20 (survivor 109, run 017's record)
   * - verdict
     - FAIL on electrical
     - PASS

Bank-port wires
---------------

Run 014's pin check found the bank-port wires leaving their tile pins along the channels
between the tile rows and the band, up to 137 um::

   FAIL  bank ports u_tile7: 376 ports, worst wire 137.105 um off its pin along the edge at bank_rdata[93]

Two ways of keeping the router out of those channels were judged at global route on the top,
against the same top without them, which converged after 6 extra iterations with no overflow:

.. list-table::
   :header-rows: 1

   * - Channels between the tile rows and the band
     - Global route
   * - closed to M2, M4 and M6 over their whole length
     - still removing overflow after 18 extra iterations (about 2 min each), stopped
   * - closed to M2 and M4 over each bank pair's port group only
     - still removing overflow after 19 extra iterations, stopped
   * - open, as in run 014
     - 6 extra iterations, no overflow

The channels carry much of the band's east-west traffic, so closing them moves it into a
band whose rows are two microns tall under the banks. Neither is kept. The cause stays: the
tile's bank ports spread over the pair's 22 um span, over both banks and the 5.45 um gap,
so the top's multiplexers in the gap cannot stand across from most pins, and the read data
nets also run to the readout strip. Designing it out needs the tile's ports of each bank
within the gap's width, a wider gap and the top's cells placed by script across from their
pins, which changes the tile's pins and is left to the next build of both levels. Only the
channels between tiles are now closed to M1, M3 and M5, so that chain and ring wires cross
them straight.

Top
---

The top ran from its power grid (band and west-end straps, channel obstructions), scan swap
and placement (clock-gate model) on run 014's netlist, then its clock tree on this run's
tile views, global route, detailed route and the ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree, on placement estimates at SS
     - tile pins 324.0 ps; every bank within 4.8 ps late and 10.4 ps early of its aim (25 ps
       ahead of its tile's earliest driving register); leaves 552.6 to 580.5 ps against the
       tile's latest register at 582.6 ps; 374 delay cells
   * - global route
     - 6 extra iterations, no overflow; setup -2.8 ps at SS, hold -22.2 ps at FF; the
       hand-built trunks on M5 and M6
   * - detailed route
     - 0 markers after 20 iterations (2 from the 12th to the 19th), 73 min at 8 threads
   * - ECO stage, reading the extracted top
     - setup +2.6 ps at SS, hold -12.9 ps at FF, +6.1 ps at TT; no slew or capacitance
       violator; 50 clock pins over 60 ps at TT
   * - ECO stage, repairs
     - the slew repair (15% margin) added 18 buffers on 49 nets; the first clock-pin buffer
       then stopped the stage::

          [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
          [WARNING EST-0165] Exception during parasitic update: GRT-0232.
          [ERROR EST-0104] inconsistent parasitics state

The ECO stage's incremental global route could not update the parasitics of the net that
the clock-pin buffer splits, in a top whose full global route had no overflow. A repeat of
the stage up to that step, with ``grt::set_allow_congestion 1`` after loading, passed it
with 9 clock-pin buffers on 7 nets, and the stage now sets it (commit b7fb623). Where the
incremental route saw congestion was not traced, and the whole stage has not run with the
setting. So the top of this run has no final database, GDS, views or sign-off, and every
item of the top's pending list still stands with run 015's figures.
