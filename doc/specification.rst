Diphda-MTR specification
========================

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles from the binning stage and finds, for every
pixel of eight 16x16-pixel bins, the nearest depth and the ID of the triangle that gave it.
The GPU carries two of these units, one per geometry pipe.

The unit is one ASAP7 hard macro at 1.0 GHz, built in two levels: the top (``mtr_top``) and
eight identical raster tiles (``mtr_tile``, instances ``u_tile0`` to ``u_tile7``). Tile ``t``
owns bin ``t``. The top holds the cluster buffers (four ``fakeram_256x128``), the 32 depth
banks (``fakeregfile_64x64``, four a tile), ingest, the chain master, the ring master and the
readout.

Results are bit-exact against the reference model (``model/mtr_model.py``), which follows
this document. Where the RTL and this document disagree, this document wins.

Data flow
---------

::

   clu_ -> ingest -> cluster buffers (ping-pong) -> chain master -> tile0 -> tile1 -> tile2 -> tile3
                                         ^                                                  |
                                         |  retire pulses                             east turn
                                         |                                                  v
                                  chain tail <- tile7 <- tile6 <- tile5 <- tile4 <----------+
   tile: chain node -> loader -> vertex store + code slots -> decoder -> setup -> quad walker
         -> quad evaluator -> resolver -> banks
   banks -> readout pipeline (west, then east along the band) -> readout -> vis_

Clusters enter on a 256-bit valid/ready stream and are buffered whole in two pairs of SRAMs
that fill and drain in turn. The chain master sends each cluster down a 256-bit chain that passes through every
tile. A tile copies the beats whose bin mask names it, decodes one triangle a cycle, sets it
up, walks the 2x2 pixel quads that its bounding box touches, one a cycle, and resolves each
quad against its four depth banks. At a frame end every tile hands its banks to the readout,
which streams the eight bins out on a 256-bit valid/ready stream, four pixels a beat, and
clears the banks behind itself.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - everything except the external side of the ring master
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ``ring_in_*``, ``ring_out_*`` and ``unit_id`` pins, scan chain 4 and the ring side
       of the ring master

Mode ``shift`` is scan shift with ``scan_en`` held at 1. Uncertainty is 30 ps for setup and
8 ps for hold in both modes. Timing is signed off at SS (0.63 V, 100 C) with maximum RC and
at FF with minimum RC, with 5% on-chip variation, and power at TT.

Both resets are active low and asynchronous at the pins. Each is synchronized by two flops
into its own domain, and registers that hold control state are reset synchronously after
that, because ASAP7 scan flops have no asynchronous reset. Datapath registers, each qualified
by a valid or an enable that is reset, and registers that take their input in every cycle have
no reset. Both clocks must run while either reset is
asserted, and each reset must stay asserted for at least three cycles of its own clock. The two
handshakes below are independent, so the resets may overlap in any order.

At power-up both resets must be held low together for at least 200 ns (20 cycles of
``ring_clk``). The reset handshake registers below have no reset of their own, since they make
the reset: a reset pin that has been low for 64 cycles of ``clk`` (core reset) or 8 cycles of
``ring_clk`` (ring reset) in a row raises its request whatever state these registers are in,
which gives them a known state at power-up. Both counts exceed the round trip of the other
domain's acknowledgement, so a forced request never meets the acknowledgement of an earlier
one. After such a long reset the core leaves reset eight cycles, and the ring side two cycles,
later than after a shorter one, since the shortest stay in reset is counted again.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset must not let the ring side accept a request that the core then erases, and it
must reach the ring side however short the pulse is on ``rst_n``. We therefore latch it as a
request that the ring side acknowledges:

1. The synchronized ``rst_n`` sets the core reset request ``core_req``. It stays set until the
   core has been in reset and ``rst_n`` has been released.
2. From the cycle after ``core_req`` is set, ``clu_ready`` is low, and the core side of the
   ring bridge reads and writes no FIFO entry. The same holds while a new request waits for
   the acknowledgement of the last one to fall. The rest of the core keeps running, so a beat
   accepted on the edge after the request is set is handled normally until the reset.
3. The ring side synchronizes ``core_req``. While it sees the request, and for one
   ``ring_clk`` cycle after it sees it fall, it accepts no request for this unit (they pass on
   unchanged), sends no response and holds both ring-side FIFO pointers and its count of
   outstanding requests at zero. It echoes the request back, one cycle later, as the
   acknowledgement.
4. The core enters reset when it sees the acknowledgement: every core register, both core-side
   FIFO pointers and all eight tiles are reset.
5. When the synchronized ``rst_n`` is high again and the core has been in reset for at least
   eight cycles, the core leaves reset and clears ``core_req``. The ring side sees the request
   fall and accepts requests again.

The top's units take the core reset through two flops and the tiles through one at the top and
one of their own, so they all enter and leave reset on the same edges, two cycles after the
core side. Requests that the ring side accepted before it saw the request are lost with the
core's state, and their senders get no response. ``clu_ready`` rises on the third edge after
``core_req`` falls, the first on which the top's units and the tiles run again. The readout
then clears the banks (see Readout), so the first frame can only be read out after the clear.
The configuration of every tile returns to its reset value.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset is handled the same way in the other direction:

1. The synchronized ``ring_rst_n`` sets the ring reset request ``ring_req``. While it is set,
   or waits for the acknowledgement of the last one to fall, the ring side drives
   ``ring_out_valid`` low and accepts nothing, so every word that reaches it is dropped, other
   units' words included.
2. The core side synchronizes ``ring_req``, stops sending requests into the internal ring,
   drops the responses that come back, and reads and writes no FIFO entry. Once no request is
   left in the internal ring it acknowledges, and holds both core-side pointers at zero until
   it sees ``ring_req`` fall.
3. The ring side enters reset when it sees the acknowledgement, which clears both ring-side
   pointers and the outstanding count. It leaves reset when the synchronized ``ring_rst_n`` is
   high again and it has been in reset for at least two cycles, so that its pointers are zero
   a cycle before ``ring_req`` falls.

The core, the tiles and their configuration are not touched by a ring reset. Requests that
were accepted before it get no response. Those still in the request FIFO are discarded and
never act, and those already on the internal ring act on their registers before their
responses are dropped.

Modes
~~~~~

In mode ``shift`` (``scan_en`` = 1) every flop shifts along its chain and clock gates pass
the clock. Bank and cluster-buffer contents are random after a shift, and the banks are
cleared by the next core reset, so no frame may depend on them. The reset handshake
registers hold shifted data too, so both resets are applied as at power-up after a shift.

Cluster format
--------------

A cluster is a header beat, then vertex beats, then code beats, 256 bits each. Beats are
numbered from 0 in stream order.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``anchor_x``
     - X of the anchor, unsigned, in 1/16 pixel
   * - 31:16
     - ``anchor_y``
     - Y of the anchor, unsigned, in 1/16 pixel
   * - 55:32
     - ``anchor_z``
     - depth of the anchor, unsigned
   * - 61:56
     - ``vertex_count``
     - vertices in the cluster, legal 1 to 32
   * - 67:62
     - ``triangle_count``
     - triangles in the cluster, legal 1 to 48
   * - 99:68
     - ``id_base``
     - triangle ID of the cluster's first triangle
   * - 107:100
     - ``bin_mask``
     - bit ``t`` set: tile ``t`` rasterizes the cluster
   * - 108
     - ``frame_end``
     - this beat ends the frame and is the whole cluster
   * - 255:109
     - reserved
     - ignored

Screen X grows to the right and Y grows downward. Pixel ``(i, j)`` of a bin has its sample
point at ``(16 i + 8, 16 j + 8)`` in 1/16 pixel from the bin's top-left corner.

Vertex beats
~~~~~~~~~~~~

There are ``ceil(vertex_count / 7)`` vertex beats. Vertex ``k`` of the cluster is in vertex
beat ``k / 7`` at bits ``36 (k mod 7) + 35 : 36 (k mod 7)``. Bits 255:252 are ignored.

.. list-table::
   :header-rows: 1

   * - Bits of the vertex
     - Field
     - Meaning
   * - 9:0
     - ``x``
     - X offset from ``anchor_x``, unsigned, 1/16 pixel
   * - 19:10
     - ``y``
     - Y offset from ``anchor_y``, unsigned, 1/16 pixel
   * - 35:20
     - ``z``
     - depth offset from ``anchor_z``, unsigned

Slots of the last vertex beat beyond ``vertex_count`` are ignored.

Code beats
~~~~~~~~~~

There are ``ceil(triangle_count / 36)`` code beats. Code ``n`` is in code beat ``n / 36`` at
bits ``7 (n mod 36) + 6 : 7 (n mod 36)``. Bits 255:252 and unused slots are ignored.

Frame end
~~~~~~~~~

A header beat with ``frame_end`` set is a whole cluster of one beat. Its other fields are
ignored, and every tile takes it whatever ``bin_mask`` says. An empty frame (a frame end with
no cluster before it) is legal and reads out cleared bins.

Beat count and malformed clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a header with ``frame_end`` clear, the cluster is ``1 + ceil(vc / 7) + ceil(tc / 36)``
beats, where ``vc`` and ``tc`` are the raw 6-bit fields. The stream has no other framing, so
the sender must always send exactly that many beats.

Ingest consumes every cluster whole. It drops the cluster, and counts it in the top register
``DROPPED``, when any of these holds: ``vc`` is 0 or above 32, ``tc`` is 0 or above 48, or
``bin_mask`` is zero. A dropped cluster has no other effect.

Strip codes
-----------

The decoder keeps three vertex indices ``(v0, v1, v2)``, the last triangle, and the index
``n`` of the next new vertex. At the start of every cluster ``(v0, v1, v2) = (0, 0, 0)`` and
``n = 0``. Code ``c`` is taken as ``kind = c[6:5]`` and ``ref = c[4:0]``:

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Name
     - Triangle
     - Then
   * - 0
     - restart
     - ``(n, n+1, n+2)``
     - ``n = n + 3``
   * - 1
     - left
     - ``(v0, v2, n)``
     - ``n = n + 1``
   * - 2
     - right
     - ``(v2, v1, n)``
     - ``n = n + 1``
   * - 3
     - back-reference
     - ``(v2, v1, ref)``
     - ``n`` unchanged

The triangle becomes the new ``(v0, v1, v2)`` in the order given. ``n`` and every index
computed from it saturate at 63.
Triangle ``k`` of the cluster (``k`` from 0) has ID ``id_base + k``, modulo 2^32.

A triangle with any index at or above ``vertex_count`` is dropped: it costs its issue cycle,
touches no pixel, and still updates the decoder state. A triangle with two equal indices has
zero area and is dropped the same way.

Triangle setup
--------------

All arithmetic is on integers, exactly as written. ``>>`` is an arithmetic shift (floor),
and a product is exact. The vertices of a triangle are ``(x_k, y_k, z_k)`` for ``k = 0, 1, 2``
in the decoder's order, taken from the vertex fields.

Bin origin
~~~~~~~~~~

The tile's active configuration gives ``bin_x`` and ``bin_y`` (8 bits each). The bin's
top-left corner is at ``(256 bin_x, 256 bin_y)`` in 1/16 pixel, and

* ``dxa = anchor_x - 256 bin_x`` and ``dya = anchor_y - 256 bin_y`` (18-bit signed).

If the active ``enable`` bit is clear, every triangle is dropped.

Area and orientation
~~~~~~~~~~~~~~~~~~~~

* ``dx1 = x1 - x0``, ``dy1 = y1 - y0``, ``dx2 = x2 - x0``, ``dy2 = y2 - y0``
* ``area = dx1 dy2 - dx2 dy1`` (22-bit signed)

A triangle with ``area = 0`` is dropped. Both windings are rasterized. Let ``s = -1`` if
``area < 0`` and ``s = 1`` otherwise.

Edges and the top-left rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the edges ``(i, j)`` = (0, 1), (1, 2) and (2, 0):

* ``A_ij = s (y_i - y_j)`` and ``B_ij = s (x_j - x_i)``
* ``E_ij(px, py) = A_ij (px - x_i) + B_ij (py - y_i)``, with ``(px, py)`` a sample point in
  the cluster's coordinates (1/16 pixel from the anchor)
* the edge is top-left when ``A_ij > 0``, or ``A_ij = 0`` and ``B_ij > 0``

A sample point is covered when, for all three edges, ``E_ij > 0``, or ``E_ij = 0`` and the
edge is top-left. With ``s`` applied the inside of the triangle is positive, so a point on an
edge that two triangles have in common is covered by exactly one of them.

Bounding box
~~~~~~~~~~~~

With ``xr_k = x_k + dxa`` and ``yr_k = y_k + dya`` (bin-relative):

* ``i_lo = max(0, (min xr_k + 7) >> 4)`` and ``i_hi = min(15, (max xr_k - 8) >> 4)``
* ``j_lo = max(0, (min yr_k + 7) >> 4)`` and ``j_hi = min(15, (max yr_k - 8) >> 4)``

These are the first and last pixel columns and rows whose sample points lie in the box. The
triangle is dropped when ``i_lo > i_hi`` or ``j_lo > j_hi``. Otherwise it touches the quads
``(qx, qy)`` with ``i_lo >> 1 <= qx <= i_hi >> 1`` and ``j_lo >> 1 <= qy <= j_hi >> 1``, which
the walker visits in rows, ``qy`` ascending and ``qx`` ascending within a row. Quad
``(qx, qy)`` holds pixels ``(2 qx + a, 2 qy + b)`` for ``a, b`` in {0, 1}.

For a pixel ``(i, j)`` the sample point in cluster coordinates is
``px = 16 i + 8 - dxa`` and ``py = 16 j + 8 - dya``.

Depth plane
~~~~~~~~~~~

* ``dz1 = z1 - z0`` and ``dz2 = z2 - z0`` (17-bit signed)
* ``nx = dz1 dy2 - dz2 dy1`` and ``ny = dz2 dx1 - dz1 dx2`` (28-bit signed)
* ``a = |area|``, which lies in 1 to 2^21 - 1

Reciprocal of ``a``, by a seed table and one Newton step:

* ``L`` is the position of the leading one of ``a`` (0 to 20), ``sh = 20 - L``, and
  ``m = a << sh``, so ``2^20 <= m < 2^21``
* ``t = (m >> 14) & 63`` and ``r0 = floor(2^24 / (2 t + 129))`` (17 bits)
* ``p = (m r0) >> 20``, ``e = 2^18 - p``, ``r1 = (r0 e) >> 17``

``r1`` approximates ``2^(37 - sh) / a``. The gradients are held with 16 fraction bits:

* ``gx = (|nx| r1) >> (21 - sh)`` and ``gy = (|ny| r1) >> (21 - sh)``
* each is limited to ``2^31 - 1``
* ``GX = gx`` if ``nx`` and ``area`` have the same sign, else ``-gx``, and ``GY`` likewise
  with ``ny``. ``GX = 0`` when ``nx = 0``, and ``GY = 0`` when ``ny = 0``.

Depth of a pixel
~~~~~~~~~~~~~~~~

* ``Z = 2^16 z0 + GX (px - x0) + GY (py - y0)``
* ``zi`` is ``Z / 2^16`` rounded to the nearest integer, ties to the even one
* ``depth = anchor_z + zi``, limited to 0 at the bottom and ``0xFFFFFF`` at the top

Resolve
-------

Each bank holds one pixel of each quad of the tile's bin. Bank ``b = 2 (j & 1) + (i & 1)``
holds pixel ``(i, j)`` at address ``8 (j >> 1) + (i >> 1)``, that is ``8 qy + qx``. A bank word
is ``{8'h00, depth[23:0], id[31:0]}``. The cleared value is depth ``0xFFFFFF`` and ID 0.

A covered pixel replaces the stored one when its depth is strictly less. On equal depth the
earlier triangle stays, and a fragment at depth ``0xFFFFFF`` never replaces anything.
Triangles of one tile are resolved in the order in which the decoder issued them, so the
result of a frame depends only on its clusters and the tile's active configuration.

Readout
-------

When every tile has finished a frame, the readout sends 512 beats: bin 0 quad 0 first, then
quads 1 to 63 of bin 0, then bins 1 to 7. Beat ``(bin, quad)`` carries the quad's four pixels,
bank ``b``'s word at ``vis_data[64 b + 63 : 64 b]``. A quad is cleared once its beat has been
accepted (``vis_valid`` and ``vis_ready`` high on one edge). With ``vis_ready`` held high the
512 beats are consecutive. The banks are read nine cycles ahead of a two-entry output buffer,
and a beat that finds the buffer full is dropped and read again, so under backpressure the
readout is much slower than ``vis_ready`` (the interface document, section Visibility stream,
gives the rates).

Frames are read out in the order in which they end. A frame whose tiles finish while the
previous frame is still streaming starts as soon as the previous one has ended and every tile
has finished it.

A tile gets its banks back a few cycles after the last beat of its bin is accepted. The clears
travel west along the band, so ``bank_grant`` comes one cycle after that beat for tiles 3 and
4 and four cycles after it for tiles 0 and 7. Tile 7 therefore resolves the next frame only
after the previous frame's last beat, and frames that wait back to back leave at least 21 idle
cycles between them with ``vis_ready`` held high, one more for each quad that tile 7 still has
to resolve in the second frame (85 when one triangle covers bin 7).

After every core reset the readout writes the cleared value to every address of all 32 banks
(64 cycles), then hands each tile its banks.

Configuration ring
------------------

Configuration rides a ring of 47-bit words on ``ring_clk``. The ring master accepts the
requests for this unit, carries them through the tiles on an internal ring in the core clock,
and returns the responses. The word format, the acceptance rule, the registers and the ports
are given in the Diphda-MTR interface document.

Chain
-----

The chain carries one beat a cycle from the chain master through tiles 0 to 3, the east turn,
tiles 4 to 7 and back to the chain tail at the west end. Every tile registers every field at
its west and east edges, so a tile adds two cycles. The chain never stalls, so no ready signal
crosses a tile.

A tile takes a beat when ``chain_in_valid`` is set and either ``chain_in_frame_end`` is set
or bit ``tile_id`` of ``chain_in_bins`` is set. It ORs its own retire pulses into the two
retire fields of every passing cycle, valid or not.

Credit
~~~~~~

Each tile has two cluster slots, ``VERTEX_DEPTH`` vertex entries and two frame-end slots.
The chain master keeps a copy of each tile's free slots and entries, and

* sends a cluster only when every tile in its mask has a free cluster slot and at least
  ``vertex_count`` free vertex entries,
* sends a frame end only when every tile has a free frame-end slot,
* sends all beats of a cluster on consecutive cycles, clusters in buffer order.

A tile pulses its ``retire`` bit once for each cluster, when the decoder has read the
cluster's last triangle, and the chain master then frees one slot and that cluster's vertex
entries (clusters retire in the order in which they were sent). A tile pulses its
``frame_retire`` bit once for each frame end, when the decoder takes it, and the chain master
frees one frame-end slot.

Cluster buffers
~~~~~~~~~~~~~~~

Two pairs of ``fakeram_256x128``, each pair 256 words of 256 bits on one address, buffer
clusters whole. Ingest writes the filling pair from address 0. The pairs swap when the
draining pair has been read to its end, the filling pair holds at least one whole item (a
cluster or a frame end), and ingest is between clusters. When the draining pair has been read
to its end while ingest is inside a cluster, the chain master reads the whole items ahead of
that cluster from the filling pair, so that an accepted item never waits for beats that arrive
after it; after the swap the reads carry on in the same pair. Ingest writes first there: the
chain master starts an item in the filling pair only in a cycle in which no beat waits at
ingest's output, and ingest waits while the chain master reads that item, whose beats
therefore still leave on consecutive cycles. Ingest holds a cluster whose beats do not fit in
the rest of the filling pair until the swap. A single-port SRAM is never read and written in
one cycle.

Tile pipeline
-------------

Loader and vertex store
~~~~~~~~~~~~~~~~~~~~~~~

The loader writes accepted clusters into the two cluster slots in turn. A slot holds the
header fields and the 48 codes. Vertices go into the vertex store, a circular buffer of
``VERTEX_DEPTH`` entries of 36 bits in flops, up to seven a cycle. Vertex ``k`` of a cluster
whose first vertex went to entry ``base`` is at entry ``(base + k) mod VERTEX_DEPTH``. The store
has three read ports, one for each vertex of a triangle.

Accepted items (clusters and frame ends) are kept in arrival order, so a frame end follows
every cluster that arrived before it.

Decoder
~~~~~~~

The decoder takes items in order and issues one triangle a cycle. Its strip state closes in
one cycle and is not pipelined. An issued item reaches setup's three-entry queue two cycles
later. The queue takes a new item whenever it has an entry for it and for the items already on
their way, so it does not run empty when the walker takes triangles again after holding setup,
and a run of triangles costs one cycle a quad whatever the mix of their sizes. A frame end takes
one issue cycle and travels down the pipeline behind the triangles before it. The anchor, ID
and active configuration travel with each triangle, so a prefetched cluster or a configuration
copy never changes a triangle in flight.

The decoder can take a cluster in the cycle after the cluster's last beat has reached the
tile, so between two clusters of one tile it waits only for the next cluster's beats. The
``CLUSTER_CYCLES`` register reports the span and the gap.

Quad walker and evaluator
~~~~~~~~~~~~~~~~~~~~~~~~~

The walker visits one quad a cycle over the box (see Bounding box). A dropped triangle costs
only its issue cycle. The evaluator tests the four sample points of the quad against the three
edges and interpolates their depths, as in Triangle setup.

Resolver
~~~~~~~~

The resolver reads the four banks at the quad's address, compares and writes back the pixels
that changed. The read address leaves a flop in cycle ``n``, the bank reads on edge ``n + 1``,
the data is registered on edge ``n + 2``, compared in cycle ``n + 2``, and written by the bank
on edge ``n + 4``. A later quad at the same address whose bank read comes before that write
or on its edge (1, 2 or 3 cycles later) takes the stored depth of each pixel from the quads in
flight instead of from the bank, from the most recent one that writes the pixel. The result
therefore never depends on what the bank returns when a read and a write meet on one address.

When a frame end reaches the resolver and its last write has completed, it pulses
``bank_done`` and makes no bank access until ``bank_grant``. The decoder, setup and walker run
on into the next frame meanwhile, and stop when the pipeline is full. After reset the resolver
waits for its first ``bank_grant``.

Bank model
~~~~~~~~~~

Our own 1R1W model of ``fakeregfile_64x64`` has the macro's pins. On a rising edge with
``ren_in`` high, ``rdata_out`` takes the word at ``raddr_in``, and with ``ren_in`` low it holds.
On a rising edge with ``wen_in`` high, the word at ``waddr_in`` takes ``wdata_in`` under
``wmask_in``. A read and a write of one address on one edge write the new word and return an
unknown word, because the macro's behaviour in that case is not specified. Contents start
unknown.

Floorplan, clocks and power
---------------------------

The floorplan, the clock tree and the power grid are derived in the integration notes. The
main figures are these:

* Tiles are 2:1 rectangles at 58% utilization, in two rows of four with the south row at R180.
  Channels are at most 10 um wide and hold no cells. The channels to the band are 1.3 and
  1.1 um wide and carry only wires that cross them, on M3 and M5.
* Banks stand unrotated (R0 or MY, 8.36 um wide and 28 um tall), in a band between the rows.
* The band's east-west wires run in 24 rows under the banks and 18 over them, about 470
  wires at the busiest bank against 691 tracks.
* Tiles route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power only.
* Insertion delay is at most 595 ps to every register and macro clock pin, and skew across
  the hierarchy at most 100 ps.
* Static IR drop is at most 0.5% in a tile and 1.5% at the top, with 0.6 mW a bank and
  1.5 mW a cluster-buffer SRAM added to what their Liberty views give.
* SLVT cells are at most 25% of each level's cells.

Clock structure
~~~~~~~~~~~~~~~

This is the plan for release 1.1. Of it, the band (run 033) was routed and signed off in run
035, and the tile's balance (run 034) in run 037. The top tree's tile pin buffers, clock-pin
slew split and ECO rules are in the flow and were routed in run 037, whose top did not sign
off (its hold repair went over the cell limit); the balance on global routes and the kept
trunk route are not built. The integration notes describe the tree of release 1.0.

The 100 ps skew limit covers every register and SRAM clock pin of both levels, at SS and at
FF. Clock gates' own clock pins are internal nodes of the tree and are not in its scope.
Release 1.0 missed the limit at SS (129.8 ps). Its window is built from the parts below,
which we give each a share. Every aim is set at SS on the balance's parasitics, and the FF
column follows from the corners' ratio (the tile's SLVT tree scales 1.61 from SS to FF, the
top's LVT tree 1.51). Figures marked measured come from run 031's own clock-tree check or
from the global routes of runs 033 and 034.

.. list-table::
   :header-rows: 1

   * - Part
     - Measured (release 1.0)
     - Share at SS
     - Share at FF
   * - Tile registers behind the tile's ``clk`` pin
     - 53.4 ps at SS, 39.1 ps at FF
     - 30 ps
     - 25 ps
   * - The eight tile ``clk`` pins against each other
     - up to 36 ps, seven of them behind the ECO's clock-pin buffers
     - 8 ps
     - 6 ps
   * - Bank lead below the tile's earliest register, with its aiming error
     - 25 ps aimed, 12.6 ps early to 1.9 ps late on estimates; at least 23.8 ps at SS and
       27.1 ps at FF when routed
     - 30 + 8 ps
     - 34 + 8 ps
   * - Change from the balance's parasitics to the routed wire
     - tens of ps at the top's leaves on global routes
     - 15 ps
     - 12 ps
   * - Top registers against the tile registers (corner ratio)
     - the top's latest leaf 59.5 ps after the top's mean at SS
     - 0 ps
     - 10 ps
   * - Sum
     - 129.8 ps at SS, 98.1 ps at FF
     - 91 ps
     - 95 ps

The margin at FF is 5 ps, so the clock-tree stage reports every part at both corners and the
release run's record gives them. The bank lead is 30 ps rather than release 1.0's 25 ps, so
that a bank stays ahead of the registers that feed it after the 15 ps change to routed wire
and its 8 ps aiming error. The top's trunk (roots, halves, columns, tile pin buffers and bank
branches) is routed before the signal route and kept, so that the change to routed wire
falls on the leaves alone.

Insertion delay is the tile pin's arrival plus the tile's latest register. Release 1.0's
latest sink was 538.3 ps at SS. The tile's balance keeps its mean arrival, and the routed
change (15 ps) gives about 553 ps, against 595 ps, with the delay line at release 1.0's
length (no stage in runs 026 to 035).

Hops. A neighbour hop is the mean capture arrival less the mean launch arrival across a
channel, at most 15 ps at FF. Between tiles it is the two tile pins' difference, at most 6 ps
at FF, plus the routed change at the two pins, at most 8 ps at FF, since the tiles are
identical: 14 ps, which leaves 1 ps. The west end and east turn hops meet top registers, so
their register groups are aimed at the mean of the neighbouring tile's port registers at FF,
not at the tile's latest register, and the stage reports every hop at SS and FF.

Tile tree. The tree builder hangs the 83 clock gates on a three-level tree and evens their
subtrees with whole buffers of its own wire model, so the register groups behind the gates
end up to 50 ps apart at SS while each group spans only about 17 ps. After the builder, the
clock-tree stage routes the tree globally with pin access, measures every gate group, and
moves each group towards one target: an early group gets SLVT buffers at its gate's clock
pin, and a late group takes its clock from above the builder's delay buffers. A group moves
only as far as the setup slack at SS and the hold slack at FF of the paths between it and
every other group allow, so the balance takes no skew away from a critical path, and the
target is the one that leaves the least spread after those limits with the mean register
arrival, which the port budgets count from, kept in place. On run 035's placement this gave
24.7 ps at SS and 23.7 ps at FF on global routes, with the mean 0.1 ps later (run 034). The top's bank aims,
the hops and the port budgets are taken from the new tile views.

Top tree. The clock enters on M5 between columns 1 and 2, as in release 1.0, and drives two
trees, each from its own BUFx24 root at the band's lower edge: the tile tree (a buffer for
each half and one for each column) and the top tree (six taps for the top's registers and
SRAMs and the clock gates' shared buffers). A delay line of BUFx2 stages goes between the
port and the root of whichever tree is earlier. Each tile ``clk`` pin has a buffer of its own
beside the pin, sized at SS so that its output slew stays under 40 ps on the global route,
well inside the 60 ps limit at TT, since the ECO repairs no clock pin. The banks hang on a
branch of each column net and aim the 30 ps lead ahead of the earliest tile register that
feeds them, counted from the buffered pin. The top's registers are balanced into the tile
registers' range, and the end groups as stated above. The balance, of the halves, the delay
line, the bank aims and the top's leaves, is taken again on a global route of the whole
design after the tree is built, and the stage reports the tile pins, the halves, the banks,
the hops and the leaves at SS and FF.

End groups on the routed top. The top's ECO takes the end groups again, on the extracted
wires and against the tile views that the top then holds, so that a tile laid out again
needs no new top tree. The tile's side of each hop with top registers at one end is the
tile's clk pin arrival plus the mean arrival behind the pin of its west capture or east
launch registers, which the tile writes at FF beside its views; both sides are taken midway
between early and late, as the clock-tree check takes them. While such a hop is over 10 ps
(5 ps inside the limit), the clock gate with most of the early group's registers gets a
delay cell at its clock pin. A delay cell costs about 1.8 times as much at SS as at FF, and
the registers that it moves move the mean arrival that the port budgets count from, so a
cell goes in only while every port register stays within 47 ps of that mean at SS and FF.
A clock gate behind which only port registers hang, over 40 ps ahead of the mean at SS,
gets a BUFx2 if its registers' paths have its delay and 10 ps to spare. The hold repair that
follows reads the channels into the end registers through the tiles' fast views, whose
clock-to-output tables give each output's earliest arrival without the tile's global early
derate, so that the top derates them once, as flat timing derates the cells inside.

The readout's ``vis_ready`` clock gate is aimed so that its clock pin leads the mean of the
registers that the port's input delay counts from by the gate's delay and its subtree's, and
its enable path is budgeted from that arrival. A late leaf behind a clock gate cannot take
its clock from higher up, so it is brought in by its gate's own clock pin.

A bank captures the tile's write data, address and enables the bank lead plus the tile's
mean less its earliest register ahead of the tile's reference, up to 30 + 8 + 15 = 53 ps at
SS with a balanced tile. The bank-port paths carry this in their budget, and the flat timing
check times them with both levels' layouts.

Clock pin slew. The clock-tree stage routes the tree globally before the balance, with the
global-route stage's capacity reduction, and splits off every register or SRAM clock pin over
50 ps at SS with a buffer beside its leaf driver, since a leaf net is routed like a signal on
M2 and M3 and its estimate on M5 reads far less (18.8 ps against 89.1 ps at TT for one readout
pin). A buffer that the balance adds to take over a leaf's sinks stands at their centre.

ECO. The ECO lists the clock pins over 50 ps at TT and buffers only those over the sign-off
limit of 60 ps at TT, which the tree aims to leave none of. Its only other clock cells are
the end groups' and port gates' delay cells above, at clock gates' clock pins and ahead of
every repair. It records every clock net's pins and cells before its repairs and fails if
any of them changed.

Band
~~~~

The channels between the tile rows and the band are 1.332 and 1.080 um wide (at most five
placement rows, the tile edges being on the 48 nm grid) and closed to M2, M4 and M6, so every
wire crosses them on M3 or M5 at its pin's x. The band's east-west traffic (the readout's
stages and lanes, scan, clock trunks and the gap multiplexers' selects) runs in 24 placement
rows under the banks and 18 over them, which the frozen outline leaves once the channels are
narrowed. Over a bank only M6 runs east to west. In every pair the north tile's bank stands at
MY, its pins east, and the south tile's at R0, its pins west, so each tile places a bank's 24
read data pins innermost on its west side of the pair's centre, within 1.3 um of the bank's
own read data pins in both rows, and the bank's write and read control pins beside them.
At the clock's entry the M5 obstruction of the channel between columns 1 and 2 leaves
0.120 um open, the clock wire and its double spacing.

On the new floorplan's global route (run 033, trial E) the busiest bank, tile 3's bank 3,
is crossed by 217 guides in the rows under the banks against 277 usable tracks (78%), 181 on
M6 over the bank against 210 (86%) and 44 in the rows over the banks against 204. The
integration notes, section Band, derive the row count from the track count.
