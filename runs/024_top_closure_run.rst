Top closure run on run 023's tile
=================================

Run 024 builds the top again, from synthesis, with the fixes that run 023's top sign-off
called for, on run 023's tile. It ran in a clone of commit efe3d37 at 8 threads, started at
13:10 UTC, with its build folder's ``mtr_tile`` copied from run 023 (a clean build of
031de41). Between 031de41 and efe3d37 no file that the tile's stages read changed in what the
tile does: ``flow/common/eco.tcl`` gained margins chosen by level, with the tile's at 5 ps as
before. The tile's sign-off ran again in this folder and gave the same figures as run 023
(SIGNOFF PASS, setup +8.742 ps, hold +5.015 ps, 9.753 mW). This is not the clean run of one
commit that closure asks for; it is the top's judgement of the fixes.

Fixes in the run
----------------

* Static drop (``flow/top/pdn.tcl``): an M5 strap pair on the centre of each of the 16 bank
  pairs, in the middle of the 2.9 um stretch that the tile's port pins leave free there, at
  least 0.2 um from the nearest pin, across the band and the rows under and over it. The grid
  stage errors if a pair would come closer to a pin, or if it lays other than one pair for
  every two banks. The stage laid 16 pairs, and pdngen's channel repair no longer adds its
  short strap in the pair gaps (the new pair runs from y = 86.38 um through the gap).
* ``ring_clk``: an empty M4 track on each side of its west pin (``flow/top/floorplan.tcl``);
  the floorplan placed the 372 west pins and the two gaps between the cluster buffers.
* The top's ECO repairs with 15 ps of hold and 10 ps of setup margin (``flow/common/eco.tcl``).
* From commit 5b59adf, for the ECO route only: the clock trunk's double spacing is taken off
  the top's hand-built clock nets that drive registers (``flow/common/eco_route.tcl``), see
  below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to global route (13:10 to 13:12 for global route, 5 min)
     - no overflow; setup +5.07 ps at SS, hold -25.20 ps at FF (estimates); 27,260 cells
       without taps
   * - detailed route, 20 iterations, 13:12 to 14:43
     - 15,507, 2,743 and 2,028 markers after the first three iterations; 1 left: M3 spacing
       of ``u_readout/_3195_`` to bank ``g_tile[3].g_bank[3]`` at its south edge
       (669.996, 88.304 um)
   * - ECO stage, its own extraction before repairs
     - setup -20.04 ps at SS (``u_chain_master/vertex_free[17]``), hold -24.68 ps at FF,
       -14.64 ps at TT
   * - ECO repairs
     - 49 buffers on 47 nets for slew, 10 clock-pin buffers on 5 nets, 59 hold buffers
       (557 endpoints inside the 15 ps margin, +15.003 ps after), setup to +10.14 ps (73
       buffers removed, 94 cells resized): 659 cells added, 91 resized, 1,685 nets to route
       again
   * - ECO route, try 1 at efe3d37
     - 9,756 and 4,035 markers after the first two iterations; DRT-1231 on
       ``u_east_turn/chain_out_data[201]$_DFF_P_/SE``
   * - ECO route, try 1 at 5b59adf (clock leaf spacing taken off: 171 leaf nets, 279 trunk
       nets keep it)
     - 6,448 and 965 markers after the first two iterations (M1 spacing 361 against 2,815 in
       run 023's first try); DRT-1231 on the same pin, 44 min in
   * - ECO route, try 2
     - with that pin's net routed again: 6,449 markers after the first iteration; DRT-1231 on
       ``u_east_turn/ring_out_data[1]$_DFF_P_/SI`` late in the third iteration (898 markers
       at 90%), 47 min in

A restart of ``make signoff`` after 5b59adf rebuilt the top from synthesis, because the tile's
files had been given new dates; it was stopped in its detailed route, and the ECO route was
then run by hand on the ECO's repair database of the first pass, with the recipe's command and
environment. The first pass's detailed-route log was overwritten by the restart, so only the
figures above, read while it ran, remain.

Why the ECO route meets pins without access
-------------------------------------------

A one-iteration repeat of run 023's first ECO route try, from its repair database, wrote its
markers after two iterations: 3,742, of which 2,815 M1 and 813 M2 spacing. 3,424 of the 3,668
M1 and M2 markers involve hand-built clock nets (``clock_pad_*``), mostly against the pins
of the registers they drive. These nets carry the clock trunk's double spacing, which the
route reads at the register pins; the detailed route of the whole level cleared the same
kind in its early iterations. Taking the rule off the leaf nets before the ECO route cut the
M1 markers after the first iteration from about 2,800 to 361, and the markers after the
second from 4,035 to 965, but the same pin still had no access point in the third
iteration. A pin access run on the tile's repair database (``pin_access`` alone) gave every
connected pin a preferred access point, the pin that its route stopped on included, and the
same route with ``pin_access`` ahead of it stopped on the same pin: the cause is not a pin
without any access point but the router's rip-up of a net that it read as routed. Not traced
further.

What the run leaves open
------------------------

* The top's ECO route stopped in both tries that ran; its sign-off and the own checks of this
  run did not run.
* The flow's ``make`` decides by dates: giving the tile's files new dates makes the top build
  again from synthesis.
