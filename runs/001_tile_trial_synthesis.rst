Tile trial synthesis
====================

The first synthesis of ``mtr_tile`` at full size, with ``VERTEX_DEPTH`` at 32, came out
three times the planned 25,000 cells.

::

   synthesis    cells  76333 (taps    0 more), flops 11888, clock gates  63, LVT  20.9%, RVT  43.0%, SLVT  36.1%

Per unit, from the hierarchical synthesis report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - raster triangle queue
     - 18,234
     - 3,679
   * - raster setup
     - 15,080
     - 2,712
   * - vertex store
     - 6,748
     - 1,152
   * - other units
     - 36,271
     - 4,345

Cause: setup could not stall, so the queue between setup and the walker had to hold every
triangle in flight, eleven entries of 333 bits, with an eleven-way read multiplexer. SLVT was
also over the 25% limit.

Fix: setup stages advance together behind clock gates, so the queue shrinks to the issue
interface's slack, queued records hold resolved sums instead of carry-save pairs, and the
placement stage swaps SLVT cells with slack back to LVT. The next synthesis gave 47,872 cells
(run 002) and the one after 46,960 (run 003).

``VERTEX_DEPTH`` stays at 32, the bottom of its range, since every depth above it moves the
tile further from the planned count (each step of 8 entries adds about 1,100 cells).
