Top clock plan
==============

These runs built the top's clock tree on tile views written from the tile's clock-tree
database (placement parasitics, propagated clocks), in a scratch build, to choose the top's
clock structure before the routed tile existed. Figures are arrivals at SS unless marked FF.

Stock tree
----------

``clock_tree_synthesis`` with sink clustering, over every clock pin of the top, put the tile
pins, the 64 bank clock pins, the four cluster SRAMs and the clock gates on one macro tree and
balanced the register tree against it, counting the tile views' own insertion delay::

   target latency u_tile0/clk ^          527.74
   network latency u_readout/expected[6]  466.95  (min)
   network latency u_readout/owns[0]     1107.66  (max)
   [INFO CTS-0036]  inserted 95 delay buffers
   [INFO RSZ-0046] Found 4106 endpoints with hold violations.

Hold repair inserted 9 buffers and stopped, at -138.8 ps.

Own plan
--------

The tiles' pins get a hand-placed tree of their own and the top's flops a tree behind a delay
line, as the integration notes describe. The banks and SRAMs are taken off the tree first.

.. list-table::
   :header-rows: 1

   * - Step
     - Tile pins
     - Top flops
     - Hold after repair at FF
   * - clk pin on the west edge, trunk along the band
     - 482 ps
     - 753 ps mean with 3 delay stages
     - not run
   * - clk pin on the south edge under the band's middle
     - 312 ps
     - 589 ps mean with 1 stage, no sink clustering
     - not run
   * - with sink clustering, banks on the register tree
     - 312 ps
     - 567 to 774 ps (FF 344 to 502 ps)
     - stopped at -126 ps on a bank write port
   * - banks on their column's tile net
     - 312 ps
     - as above
     - -168 ps: 364 ps of wire from the column buffer to 16 bank clock pins of 25 fF
   * - one buffer per bank on the column net
     - 312 ps
     - as above
     - -8.5 ps after 1,926 hold buffers

The last step is the plan that the flow keeps. With it, setup on placement estimates was
-34.9 ps at SS (chain master's slot bookkeeping at the west end) and hold -24.1 ps at FF
(a cluster SRAM's address and the readout's output buffer), both left to the repair after
global routing.

What limits the plan
--------------------

* The eight tile pins arrive at 312 ps, of which 59 ps is the clock port's own wire to the
  band and 108 ps one half buffer's 164 um of M5 to its column buffers. The tile's flops follow
  279 to 329 ps later, so the tile flops sit at about 600 to 640 ps against the specification's
  595 ps of insertion delay.
* The top's flops spread over about 200 ps (567 to 774 ps), mostly between gated and ungated
  branches at the west end and along the readout strip, against a skew target of 100 ps.

Both are listed as open in the README until the routed levels are measured by the clock tree
script.
