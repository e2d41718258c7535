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
