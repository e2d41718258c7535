Top rebuild on the routed tile
==============================

The top was rebuilt from synthesis on the views of the routed tile of run 011, with the RTL
of commit a042e21 (the narrowed bank read ports, the forced reset request, the packed arrays
of the chain master and the readout) and the flow of commit 3b65db8. All stages ran at 10
threads.

Clock tree
----------

The clock-tree script was rewritten around two hand-placed trees and a balance of the top's
own leaves against the tile's latest flop (integration notes, section Clocks). Its first form,
tuned on the previous netlist, did not carry over. Its balancing passes each raised the latest
leaf and its delay line then delayed the tiles::

   balance pass 1: 328 leaves from 353.1 to 639.5 ps
   balance pass 2: 328 leaves from 601.8 to 684.2 ps
   balance pass 3: 328 leaves from 644.2 to 691.5 ps
   delay line: 7 stages, tile pins 450.3 ps, tile flops about 663.2 ps, top flops 669.8 ps

The causes were a clock-gate buffer 130 um from the readout strip's gates (170 ps of slew at
their clock pins), a leaf of the readout skid on a parent 118 um away, and an aim that moved
with every pass. The script now groups clock gates with a buffer beside them, moves late
leaves one level up, and aims at a fixed point, the tile's latest flop less 15 ps::

   bank delay: tile pins 323.0 ps, banks 482.2 ps, target 479.3 ps
   delay line: 0 stages, tile pins 322.6 ps, tile flops up to 567.1 ps, banks 482.2 ps
   balance: 339 leaves from 354.0 to 554.6 ps, aim 552.1 ps, 56 leaves at ports
   balance: 311 delay cells, leaves from 516.9 to 569.0 ps, top flops 545.6 ps

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - First form
     - Final form
   * - Latest arrival at SS
     - 696 ps
     - 569 ps
   * - Setup at SS after repair
     - -99.6 ps
     - +8.1 ps
   * - Hold at SS, FF after repair
     - -74.8 ps, -48.4 ps
     - +15.7 ps, +3.5 ps
   * - Hold buffers
     - 3,987
     - 4,558

Routing
-------

A try at keeping the tile ports' wires straight over the band channels, with routing
obstructions on M2, M4 and M6 there, left global routing in overflow after 15 extra
iterations: the channels are the top's only horizontal way past the tiles and banks, since the
tiles block M1 to M6. The obstructions were taken out.

Global routing then had no overflow (M6 the fullest at 25%). The top keeps no hold repair at
global route, and hold at FF fell from +3.5 ps to -50.8 ps there, worst on scan links in the
readout whose clocks differ by 115 ps at FF although the balance holds them within 30 ps at
SS: the delay cells that balance the leaves at SS are slower against wires at FF. Setup was
+5.1 ps at SS.

Detailed routing took 38 minutes and stopped with 6 markers (4 end-of-line keep-outs and
2 metal spacing errors); its markers by iteration were 9,138, 1,353, 744, 48, 9, 9 and then 6
to 12.
