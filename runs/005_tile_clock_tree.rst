Tile clock tree and hold
========================

The tile's first clock tree (stock ``clock_tree_synthesis`` with sink clustering, LVT
buffers, clock wires estimated on M5) was followed by setup repair and by hold repair at FF
with a 15 ps margin and ``scan_en`` left free, so that the shift paths are repaired too.
Hold repair took 8,229 buffers, 8.3% of the area::

   [INFO RSZ-0046] Found 6037 endpoints with hold violations.
       final |       0 |    8229 |            0 |    +8.3% |  15.002 |   0.000 | u_resolver/g_bank[0].pixel[8]$_DFF_P_/SI

Most of the violations were on scan links. Counting endpoints with hold slack under 0, 5, 10
and 15 ps at FF on the tree before repair:

.. list-table::
   :header-rows: 1

   * - Slack under
     - ``D`` endpoints
     - ``SI`` endpoints
   * - 0 ps
     - 578
     - 1,147
   * - 5 ps
     - 951
     - 1,987
   * - 10 ps
     - 1,526
     - 3,062
   * - 15 ps
     - 1,690
     - 4,345

A typical ``SI`` miss (-35 ps) linked a flop behind the loader's header clock gate, clocked at
143 ps at FF, to a flop on the ungated tree at 194 ps. The stitch by location alone mixed the
83 gated clocks freely. Of the ``D`` misses, 380 were the tile's own chain, ring and bank read
inputs, which the tile pads by design (minimum input delay of -20 ps on the chain and ring).

Three changes went into the next run:

* The scan stitch keeps the flops of one gated clock together, in the location order, with the
  groups ordered by their mean position on the path.
* The hold margin is 8 ps, and the kit's hold buffers (``HB*xp67``) are allowed for hold repair
  only.
* The tree is built without sink clustering. On the same placement the register arrivals at SS
  spread over 279 to 329 ps instead of 276 to 347 ps (at FF 160 to 189 ps instead of 160 to
  198 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - Endpoints under the hold margin at FF
     - 6,037
     - 1,076
   * - Hold buffers
     - 8,229
     - 2,223
   * - Cells after the tree (taps not counted)
     - 54,618
     - 49,937
   * - Setup WNS at SS, placement estimates
     - +15.9 ps
     - +10.3 ps
   * - Hold WNS at FF, placement estimates
     - +14.6 ps
     - +7.9 ps

The placement itself is unchanged by the new stitch order (46,162 cells, WNS +29.5 ps). Global
routing of the second tree had no overflow, setup +5.0 ps at SS and hold +5.1 ps at FF on
global-route parasitics, with 7 more hold buffers.
