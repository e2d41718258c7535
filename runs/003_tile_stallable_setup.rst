Tile with stallable setup
=========================

This run is the clean rebuild of commit 9b98373 that the CI check made; it gave the same
figures as the working build before it.

The raster's setup stages now advance together behind one clock gate a stage, with a
three-entry queue of issue items in front of setup instead of the eleven-entry queue of setup
results behind it.

::

   synthesis    cells  46960 (taps    0 more), flops  7373, clock gates  83, LVT  20.8%, RVT  55.9%, SLVT  23.3%
   placement    cells  46162 (taps 1431 more), flops  7373, clock gates  83, LVT  25.4%, RVT  56.7%, SLVT  18.0%
   die 158.280 x 79.128 um, core 155.574 x 76.950 um, taps 41.7 um2, utilization 58.00%
   worst slack max 29.46
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 003
   * - synthesis cells
     - 76,333
     - 46,960
   * - raster cells
     - 56,089
     - 30,536
   * - flops
     - 11,888
     - 7,373
   * - SLVT after placement
     - 36.1% (synthesis)
     - 18.0%
   * - WNS after placement
     - not placed
     - +29.5 ps

The worst path is now from the setup's area register into the reciprocal's seed lookup. The
tile is still about 1.9 times the planned 25,000 cells: the multipliers of setup and the
reciprocal alone take about 19,000 cells, so ``VERTEX_DEPTH`` stays at 32. The bench's workload
takes 5% more cycles than with the deep queue, because fewer triangles are buffered ahead of
the walker. Placement took 3 min 35 s on 8 threads, with 0.87 GB at its peak.

Not run: clock tree, hold, routing.
