Tile first placement
====================

The first placement of the tile after the raster's triangle queue had been reduced by its
first pass (47,872 cells at synthesis) met the 1.0 ns clock with ideal clocks:

::

   worst slack max 17.8
   tns max 0.00

Synthesis had mapped 27.7% of the cells to SLVT, above the 25% limit. The placement stage now
swaps SLVT cells with at least 150 ps of slack back to LVT, largest slack first, until a fifth
of the cells are SLVT, and lets repair_timing mend what that breaks: 21.4% after placement.

The longest paths were all inside the raster, the worst 29 cells deep from the setup's pixel
offsets into the edge values. Before repair, ``normal_y_4`` into ``triangle_product_y`` was at
-55 ps and closed only by upsizing and SLVT, so the setup stages were rebalanced in the next
RTL change (run 003).

Not run: clock tree, hold, routing.
