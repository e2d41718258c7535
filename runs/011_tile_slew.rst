Tile slew: a routing ECO, then a fanout limit
==============================================

Run 010 left 18 pins over the 0.32 ns slew limit at SS, all loads of one vertex-store select
net: 45 loads, 44 to 51 fF, driven by a BUFx6f that the placement repair had put there::

   fail slew/func/SS: 18 pins over; worst u_vertex_store/_10376_/B1 0.352 ns (at most 0.32)

The global-route repair runs with a 20% slew margin and had not touched the net.

Routing ECO
-----------

A script on the routed database rebuilt the global routes, repaired slew with a 25% margin on
extracted wires (46 nets, 47 buffers), then hold (9 buffers) and setup, and routed the design
again from the new global routes. Routing ended with no markers after six iterations at four
threads. Setup on the flow's own extraction went from +8.6 ps to -21.0 ps at SS: the path from
``tile_id[1]`` to a vertex-store clock gate's enable came out of the new route with a long
wire after an AND3x1 (92 ps). Since the whole design is routed again, any repair before the
route is judged on wires that then change. The ECO was dropped, and its script is not in the
flow. A routing ECO that keeps the wires of unchanged nets remains to be written.

Fanout limit
------------

The next build sets a fanout limit of 24 for the tile's repair at global route. The repair
found 344 nets over it and 8 over the slew margin, and inserted 753 buffers in 352 nets.
