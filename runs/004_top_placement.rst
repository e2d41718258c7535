Top placement
=============

This run is the clean rebuild of commit 9b98373 that the CI check made.

The top was placed on views of the tile written from the tile's placed database (run 003) at
the slow corner with ideal clocks, so paths into the tiles are estimates until the tile's
routed views exist.

::

   die 716.256 x 204.408 um, column pitch 164.160 um, channels 5.880 um between tiles, 5.112 and 6.800 um to the band
   placement    cells  20238 (taps 10886 more), flops  3565, clock gates  21, LVT  42.8%, RVT  57.0%, SLVT   0.0%
   worst slack max 55.05
   tns max 0.00

The worst path runs from a cluster-buffer SRAM's read data, with the 10% derate of its
typical-only view, into the chain master's read address. The next one is the readout's read
index into the column 1 data register. Before the SRAM derate was added the same floorplan gave
+4.9 ps, with the registered tile reset crossing the die to ``u_tile4`` in one cycle as the
worst path, and a first run on older tile views gave +18.8 ps from the readout's unit reset to
``frames_out_count``. Those reset fan-out paths are one cycle long across 700 um, which a
local reset register near the east end would relieve.

The floorplan check passes: tiles in their rows and orientations, all 36 SRAMs at R0, R180,
MX or MY, channels of 5.1 to 6.8 um with no cell in them, 1,992 chain and ring partner pins
aligned with no offset, and 4,032 bank ports over their bank pairs.

The top was synthesized in LVT and RVT only, because a first synthesis with SLVT mapped 36% of
its cells there. 2,379 of its cells are tie cells, most of them on the banks' write-mask pins.

Not run: clock tree, hold, routing, IR drop at sign-off.
