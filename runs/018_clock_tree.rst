Clock tree across the hierarchy: trunk layers, bank aims and port registers
===========================================================================

Run 014 missed three clock targets and one port target at sign-off, all read flat by the
clock-tree check on both levels' final netlists and SPEF::

   FAIL  SS skew clk: 153.2 ps over 62369 pins, 429.1 ps at u_bank_band/g_tile[0].g_bank[2].u_bank/u_macro/wclk
         to 582.3 ps at u_tile5/u_raster/u_setup/pixel_dy_3[3]$_DFF_P_/CLK (limit 100)
   neighbours at FF: tile 1 to tile 2 37.8 ps, tile 5 to tile 6 37.7 ps (limit 15)
   port skew 58.0 ps (limit 50), sign-off clocks check

This record traces them to two causes, the layers that global routing gave the hand-built
trunks and the aim of the bank clocks, and gives the fixes with the trial builds that judged
them.

Trunk layers
------------

The top's clock trees start with hand-placed buffers (flow/top/cts.tcl): a root, one buffer
for each half of the die and one for each column on the tile tree, and the same for the top's
own taps. The flow gives clock nets M5 to M7 (``set_routing_layers -clock M5-M7``), but the
guides of run 014's routed top showed the trunks on every layer::

   tile_clock_half_1_net CLOCK guides: M5 4 M6 52 M4 99 M3 48 M2 16
   tile_clock_half_0_net CLOCK guides: M5 21 M6 144 M4 6 M3 17 M2 15
   core_clock_half_0_net CLOCK guides: M2 19 M4 39 M5 86 M6 287
   core_clock_tap_west_net CLOCK guides: M5 202 M6 54

(um of guide on each layer). Every one of these nets is typed CLOCK. The nets that the tree
builder makes from the taps down ran on M5 and M6, and so did the taps themselves, which the
tree builder had taken as roots and given a non-default rule. The guides were the same in the
initial global route, before any repair, so the repairs did not move them. Global routing
on a copy of run 014's clock-tree database, once as in the flow and once with the tree
builder's rule put on every hand-built net, gave::

   tile_clock_half_1_net  flow:        M5 4 M6 52 M4 99 M3 48 M2 16
                          with a rule: M5 55 M6 165
   tile_clock_half_0_net  with a rule: M5 30 M6 165
   core_clock_half_0_net  with a rule: M5 84 M6 344

So global routing gives the clock layers only to non-leaf clock nets that carry a
non-default rule. Half 1 of the tile tree, with 99 um on M4 and 48 um on M3, was the slow
one: on run 014's own extraction the tile pins of half 0 (tiles 0, 1, 6, 7) arrived at 311.8
to 324.4 ps and those of half 1 at 356.1 to 370.6 ps at SS. That spread is both the skew's
growth and the two neighbour hops that cross between the halves, tile 1 to 2 and tile 5
to 6. The resistive lower layers scale differently with the corner than the cells do, so the
halves tracked less well at FF.

Fix: every net that ``clock_buffer`` creates gets a double-spacing rule (``create_ndr
-spacing {*2}``). In the trial build below, both halves, both roots' halves and the bank
branches run on M5 and M6 only. The tile root's net still shows 103 um of M4 guide, which
both halves share, so it moves them together.

Bank aims
---------

The banks hang on a branch of each column's tile net, and were aimed 25 ps ahead of the tile
view's earliest flop (181 ps behind the tile's clk pin in the Liberty view). The skew window
runs from the earliest bank clock to the latest tile flop, so it was at least the tile's own
spread (181 to 244 ps) plus the 25 ps. Design review R10 asks only that each bank lead the
tile flops that feed it, and those are later than the tile's earliest: measured on run 014's
tile at SS behind its clk pin,

.. list-table::
   :header-rows: 1

   * - Bank
     - Earliest register that drives it
     - All registers
   * - 0, 1, 3
     - 219.8 ps
     - 200.6 to 255.9 ps
   * - 2
     - 209.0 ps
     -

The tile's view stage (flow/common/views.tcl) now writes these figures beside the Liberty
view, and the top's clock tree aims each bank 25 ps ahead of its own tile's earliest driving
register: each column's delay chain takes what its earliest bank needs, and each bank's own
buffer the rest. In the trial build every bank ended within 2.0 ps early and 7.9 ps late of
its aim at SS on placement estimates.

Port registers
--------------

The ingest skid's capture flops were aimed 20 ps early, for hold, which put them outside the
port-skew window. They now aim like every other leaf, and their hold is left to the repairs on
the data path.

Clock-gate latency at placement
-------------------------------

With the trunks on their layers, the placement model of early clock-gate clocks (e4ba353,
taken back in 59b69c0 when the M2 trunk cost hold) was tried again in the same build:

.. list-table::
   :header-rows: 1

   * - Trial top on run 014's tile views, 8 threads
     - Setup at SS
     - Hold at FF
     - Overflow
   * - placement, gate model
     - +10.4 ps
     -
     -
   * - global route, no gate model
     - -32.7 ps
     - -28.4 ps
     - 0
   * - global route, gate model
     - +2.9 ps
     - -12.7 ps
     - 0
   * - run 014, global route
     - -45.8 ps
     - -28.4 ps
     - 0

The model stays in the flow.

Sign-off
--------

The figures after the rebuild are given in run 019's record, which took both levels through
the new scripts.
