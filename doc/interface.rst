Diphda-MTR interface
====================

``mtr_top`` takes clusters on a 256-bit valid/ready stream in the core clock, returns the eight
bins on a 256-bit valid/ready stream, and is configured over a ring of 47-bit words in its own
clock. This document gives what is seen at its ports and registers, and at the ports of
``mtr_tile``, fully enough to verify the unit from. The function behind the ports (cluster
format, rasterization rules and readout order) is in the Diphda-MTR specification, and the pins
and timing budgets are in the integration notes.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``unit_id``
     - in
     - 4
     - static
     - this unit's number on the ring
   * - ``clu_valid``, ``clu_data``
     - in
     - 1, 256
     - ``clk``
     - cluster beats
   * - ``clu_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``clu_valid``
   * - ``vis_valid``, ``vis_data``
     - out
     - 1, 256
     - ``clk``
     - readout beats
   * - ``vis_ready``
     - in
     - 1
     - ``clk``
     - beat accepted when high with ``vis_valid``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 47
     - ``ring_clk``
     - ring words in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 47
     - ``ring_clk``
     - ring words out
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - ``clk`` (0 to 3), ``ring_clk`` (4)
     - scan chains

``clu_ready``, ``vis_valid``, ``vis_data``, ``ring_out_valid`` and ``ring_out_data`` come
straight from flops, except bits 63:56 of each 64-bit word of ``vis_data``, which are constant
0. ``ring_in_valid`` and ``ring_in_data`` go straight into flops. ``clu_valid``, ``clu_data``
and ``vis_ready`` reach the flops of their skid buffers through one or two gates, and
``vis_ready`` also reaches the enable of the readout skid's head clock gate.

A beat that is not accepted must be held, with its valid, until it is. No port accepts a
transfer while the logic behind it is in reset.

Cluster stream
--------------

A beat is transferred on a rising edge of ``clk`` with ``clu_valid`` and ``clu_ready`` both
high. The sender holds a beat and its valid until the transfer. The sender may leave cycles
without a beat anywhere, inside a cluster too. Clusters are framed only by
the counts in their headers (the specification, section Cluster format), so the stream must
never lose a beat, and a frame ends with a frame-end beat. ``clu_ready`` may be low for any
number of cycles, for example while the filling cluster buffer is full or while the chain
master waits for tile credit.

Visibility stream
-----------------

When every tile has finished a frame, 512 beats leave on ``vis_`` in the order of the
specification's section Readout. A beat is transferred on a rising edge with ``vis_valid``
and ``vis_ready`` high, and ``vis_data`` holds while ``vis_valid`` is high and ``vis_ready``
low.

The readout reads each quad from the banks nine cycles before the quad reaches its two-entry
output buffer. A beat that arrives while both entries are full is dropped inside, and the
readout reads again from that beat, which costs about ten cycles each time. What leaves is
never changed or reordered, but the rate falls well below that of ``vis_ready``:

.. list-table::
   :header-rows: 1

   * - ``vis_ready``
     - Readout rate
     - Source
   * - held high
     - one beat a cycle, 512 consecutive beats a frame
     - the bench's workload test (``FIGURE readout_cycles 512``), sign-off bench of run 015
   * - high in each cycle with probability 0.5, drawn independently
     - about 4.4 cycles a beat (about 2,250 cycles for a frame's 512 beats). This is a typical
       figure and not a bound, since single frames vary with the draw.
     - the bench's ``+test=half_ready`` on RTL, seeds 1 to 8, run by hand, with 4.28 to 4.56
       cycles a beat for the workload's last frame and 4.40 on average. A separate measuring
       bench on RTL, with the workload case sent twice and seeds 1 to 4, gave 4.13 to 4.55 for
       single frames and 4.28 to 4.39 as the mean of each seed's six frames. Neither is among
       the sign-off bench's twelve runs.
   * - high in each cycle that follows one with ``vis_valid`` high and no transfer, so that a
       beat can be taken at most every second cycle
     - about 6 cycles a beat (3,063 cycles for a frame's 512 beats, against 512 with
       ``vis_ready`` held high)
     - a separate measuring bench on RTL, run by hand with the workload case sent twice, the
       same figure for each of the six frames. It is not among the sign-off bench's twelve
       runs.

Resets seen at the ports
------------------------

Edges are counted from the change at the pin, so edge 1 is the first rising edge of the named
clock after it. An output is counted on the edge that changes it, so a testbench that samples
``clu_ready`` on rising edges first sees it high one edge later (on the 15th for the 14th). A
ring word is counted on the edge that takes it from ``ring_in``. A pin that changes within its
synchronizer's setup window may be taken one edge later, which moves every figure below by one
edge of the pin's own clock. Where a figure is a range, the range comes from the phase between
the two clocks and from the synchronizers between the domains, each of which may take a change
one edge late. The figures hold for ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz. A
``ring_clk`` off 100 MHz, by however little, can move a figure that contains a round trip
through the other domain by one edge either way.

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``rst_n`` falls
     - ``clu_ready`` can still accept a beat on the first four ``clk`` edges after the fall
       (two synchronizer flops, the request flop and the ``clu_ready`` flop), and stays low from
       then until the core has left reset. Such a beat is lost. Requests for this unit pass on
       unchanged from when the ring side sees the core's reset request until one ``ring_clk``
       cycle after it sees the request fall. ``vis_valid`` falls when the core enters reset,
       after the acknowledgement's round trip. That is after the third ``ring_clk`` edge after
       the fall and before the sixth, on the 29th to 49th ``clk`` edge.
   * - ``rst_n`` rises
     - The core's reset request falls once the synchronized pin is high and the core has been
       in reset for at least eight cycles, counted from the synchronized pin's rise after a pin
       low for 64 cycles or more. ``clu_ready`` rises three cycles later, on the first edge on
       which the core runs again, and the unit takes a header beat in its first cycle high.
       After a pin low for 64 cycles or more this is the 14th ``clk`` edge after the rise.
       After a shorter pulse it is the later of the 6th ``clk`` edge after the rise and the
       11th after the core entered reset. The core enters reset after the acknowledgement's
       round trip, on the 26th to 46th ``clk`` edge after the fall, so the second of these is
       the 37th to 57th edge after the fall, and a pulse of 51 cycles or more always ends on
       the 6th edge after the rise. ``clu_ready`` therefore rises at the latest on the 54th
       ``clk`` edge after the rise. The first frame can be read out only after the bank clear
       (64 cycles). Every tile's ``CONFIG`` and ``ACTIVE`` hold their reset values, every
       counter is zero, and clusters, frames and ring requests in flight at the reset are lost.
   * - ``ring_rst_n`` falls
     - From the fourth ``ring_clk`` edge after the fall (two synchronizer flops, the request
       flop and the output flop) until the ring side has left reset, ``ring_out_valid`` is low,
       and every word taken from ``ring_in`` on the third edge or later is dropped, other
       units' words included. Requests accepted before get no response. Clusters and readout
       are not affected.
   * - ``ring_rst_n`` rises
     - The ring side leaves reset once the synchronized pin is high and it has been in reset
       for at least two ``ring_clk`` cycles, counted from the synchronized pin's rise after a
       pin low for 8 cycles or more. Every word taken from ``ring_in`` from the edge on which
       it leaves is handled as usual, a request for this unit included. After a pin low for 8
       cycles or more this is the 5th ``ring_clk`` edge after the rise, and after a shorter
       pulse it is the later of the 3rd edge after the rise and the 2nd after the ring side
       entered reset. The ring side enters reset once the core side has acknowledged, on the
       6th to 9th edge after the fall, so the second of these is the 8th to 11th edge after
       the fall, and the ring side takes words again at the latest from the 8th edge after the
       rise. The acknowledgement waits for the requests on the internal ring to return, up to
       20 ``clk`` cycles. A request taken on the 2nd edge after the fall can still enter the
       internal ring, because its FIFO pointer and the reset request cross on separate
       synchronizers. No response to a request accepted before the reset leaves afterwards.

A reset that begins soon after the last one of its domain has ended waits for that reset's
acknowledgement to fall before it raises its own request, so it ends later. For the core this
holds when the fall's first ``clk`` edge comes between four edges before and 40 edges after
the one on which ``clu_ready`` rises, and ``clu_ready`` then rises at the latest on the 96th
``clk`` edge after the fall and the 93rd after the rise. For the ring side it holds for a fall
whose first edge is within one edge of the one on which the ring side takes words again, and
it then takes words again at the latest from the 12th ``ring_clk`` edge after the fall and the
9th after the rise. ``clu_ready`` falls and the ring side drops words on the same edges as
above.

Both clocks must run while either reset is asserted, and each reset must stay asserted for at
least three cycles of its own clock. A shorter pulse may be missed, but one that is seen is
always carried through both domains. At power-up both resets are held low together for at
least 200 ns.

Configuration ring
------------------

The ring is a chain of units that carries 47-bit words, one a ``ring_clk`` cycle, with
``ring_in_valid`` and ``ring_out_valid`` marking the cycles that hold one. The ring never
stalls.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``data``
     - write data, read data in a response
   * - 35:32
     - ``register``
     - register number
   * - 39:36
     - ``target``
     - 0 to 7 a tile, 15 the top's own registers
   * - 43:40
     - ``unit``
     - the unit addressed, compared with the ``unit_id`` pins
   * - 44
     - ``write``
     - 1 for a write
   * - 45
     - ``response``
     - 0 in a request, 1 in a response
   * - 46
     - ``error``
     - set in a response to an undefined register, a write to a read-only register or a target
       that no tile answers

The ring master registers every word from ``ring_in`` and decides its slot in the next
``ring_clk`` cycle:

* A request (``response`` clear) whose ``unit`` equals ``unit_id`` is accepted when the ring
  side is out of reset, neither sees a core reset request nor saw one fall in the last cycle,
  and has fewer than four accepted
  requests whose responses have not yet left. Its slot then leaves empty, unless a response is
  waiting, which leaves in it.
* Any other word, and a request for this unit that cannot be accepted, leaves unchanged. The
  sender sees a returned request as not taken and sends it again.
* An empty slot carries the oldest waiting response, if there is one.

A word that leaves in its own slot passes two registers. Taken from ``ring_in`` on a rising
edge of ``ring_clk``, it is driven on ``ring_out`` from the next rising edge on. While the ring
side is in reset it drops every word (see Resets seen at the ports).

An accepted request crosses into ``clk`` through a four-entry asynchronous FIFO, travels the
internal ring through tiles 0 to 7, and its response crosses back through another. A request
for the top's registers waits until every earlier request has returned. Requests for one unit
are therefore answered in the order in which they were accepted. A response is the request word
with ``response`` set, ``data`` replaced by the read value (for a write, the written value) and
``error`` as above. A write response carries the request's data unchanged, also when the write
was refused. A read of an undefined register returns data 0. A request whose target does not
answer (8 to 14) comes back with ``error`` set and its data unchanged.

Responses leave only in empty slots or in the slots of accepted requests. A sender must
therefore leave empty slots on the ring, or the four unanswered requests hold every later
request of this unit off.

A response is ready to leave at most six ``ring_clk`` cycles after its request was accepted.
A request taken from ``ring_in`` on edge ``E`` is accepted on edge ``E + 1``, where its slot
leaves, and its response can leave on ``ring_out`` from edge ``E + 6``, or ``E + 7`` when the
response FIFO's synchronizer takes it one edge late (``E + 4`` and ``E + 5`` for a read of the
top's registers with no earlier request unanswered). Every request goes round the whole internal ring, about
22 ``clk`` cycles from crossing to crossing, well inside the three ``ring_clk`` cycles that
this leaves, so the figure holds for every target, at any phase of the two clocks, behind up
to three earlier requests and at any occupancy of the ring, since only this unit's requests
travel the internal ring. The response leaves in the first slot from then on that can
carry it, after every earlier response.

Registers
~~~~~~~~~

Tile registers (target 0 to 7):

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``CONFIG``
     - read/write
     - ``[7:0] bin_x``, ``[15:8] bin_y``, ``[16] enable``
     - ``bin_x`` = tile number, ``bin_y`` = 0, ``enable`` = 1
   * - 1
     - ``ACTIVE``
     - read
     - the copy of ``CONFIG`` in force, same layout
     - as ``CONFIG``
   * - 2
     - ``FRAMES``
     - read
     - ``[15:0]`` frames started since reset
     - 0
   * - 3
     - ``TRIANGLES``
     - read
     - ``[15:0]`` triangles issued since reset, dropped ones included
     - 0
   * - 4
     - ``CLUSTER_CYCLES``
     - read
     - ``[15:0]`` cycles from the first to the last issue of the last cluster,
       ``[31:16]`` cycles from the last issue of the cluster before it to its first issue, the
       difference of the two issue cycles (1 for clusters issued back to back, 2 with a frame
       end between them), for the first cluster after reset counted from the edge on which
       ``clu_ready`` rises
     - 0

Top registers (target 15):

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``DROPPED``
     - read
     - ``[15:0]`` malformed clusters dropped since reset
     - 0
   * - 1
     - ``FRAMES_OUT``
     - read
     - ``[15:0]`` frames whose last beat has been accepted on ``vis_`` since reset
     - 0

Other register numbers are undefined. Bits that a table does not name read as 0 and are
ignored by a write. The counters wrap, and the ``CLUSTER_CYCLES`` fields saturate at 0xFFFF.
A read returns a counter's value from before any count on the same edge. ``CLUSTER_CYCLES``
loads both fields at a cluster's last issue.

``CONFIG`` is a shadow register. A tile copies it into ``ACTIVE`` when its decoder takes the
first item of a frame (a cluster or a frame end) after reset or after a frame end, and counts
the copy in ``FRAMES``. Every triangle of a frame therefore uses one origin and enable. A write
and a copy on one edge copy the old value. To change the configuration for frame ``N + 1``
(frames counted from 0), software writes it after ``FRAMES`` has reached ``N + 1`` and before the
tile's decoder takes the first item of frame ``N + 1``. Holding back frame ``N + 1``'s first
cluster on ``clu_`` until the write's response has returned meets the second condition.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two triangles of one tile on one pixel
     - Resolved in issue order: the nearer depth wins, and on equal depth the earlier
       triangle stays. The result does not depend on how close together they are issued.
   * - A tile's bank read and write of one address on one edge
     - The read's word is never used, because the resolver takes the pixel from the write in
       flight (the specification, section Resolver).
   * - Triangles of different tiles
     - Tiles own disjoint banks, so their order is free.
   * - A frame end and clusters in flight
     - In every tile the frame end follows every cluster that came before it on ``clu_``, and
       no cluster after it belongs to its frame.
   * - The readout and a tile on one bank
     - Never at once. A tile accesses its banks only between a ``bank_grant`` and its
       ``bank_done``, and the readout only between a ``bank_done`` and the next
       ``bank_grant``.
   * - The readout's read and clear of one bank address
     - Never on one edge, because a quad is cleared only after its beat has been accepted, and
       it is not read again in that frame.
   * - Ingest and the chain master on one cluster-buffer SRAM
     - Never, because each pair is either filling or draining.
   * - Two ring requests to one register
     - Answered in the order in which they were accepted. A read after a write returns the
       written value.
   * - A register read and a count on one edge
     - The read returns the value before the count.
   * - A ``CONFIG`` write and a frame start in one cycle
     - The frame takes the old value.
   * - A ring request and cluster traffic
     - Independent, so their order is free. A configuration write applies to the first frame
       whose first item the tile's decoder takes after the write has reached the tile.
   * - A request and a full set of four unanswered requests
     - The request is passed on unchanged, and its sender sends it again.
   * - A request for this unit and a core reset
     - While the ring side sees the core's reset request, the request is passed on unchanged.
       Requests accepted before get no response, and their writes are undone by the reset.
   * - Requests accepted before a ring reset
     - None gets a response. A request still in the crossing FIFO is dropped and never acts. A
       request already on the internal ring acts on its register, so a ``CONFIG`` write may or
       may not take effect, which is free.
   * - Words of other units and a ring reset of this unit
     - Dropped while this unit's ring side is in reset.
   * - ``clu_`` beats and a core reset
     - Beats accepted on the first four ``clk`` edges after ``rst_n`` falls are lost with the
       core's state. After ``clu_ready`` rises the unit expects a header beat, so the sender
       starts again at the first beat of a cluster.

Tile ports
----------

The tile is instantiated with no parameter override. ``VERTEX_DEPTH`` is set in the package
``mtr_pkg``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``chain_in_valid``
     - in
     - 1
     - west
     - beat present
   * - ``chain_in_first``, ``chain_in_last``
     - in
     - 1, 1
     - west
     - first (header) and last beat of a cluster
   * - ``chain_in_frame_end``
     - in
     - 1
     - west
     - the beat is a frame end
   * - ``chain_in_bins``
     - in
     - 8
     - west
     - the cluster's bin mask, all ones for a frame end
   * - ``chain_in_retire``
     - in
     - 8
     - west
     - cluster retire pulses, one bit a tile, valid in every cycle
   * - ``chain_in_frame_retire``
     - in
     - 8
     - west
     - frame-end retire pulses, one bit a tile, valid in every cycle
   * - ``chain_in_data``
     - in
     - 256
     - west
     - beat
   * - ``chain_out_*``
     - out
     -
     - east
     - the same fields, at the heights of ``chain_in_*``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 47
     - west
     - internal ring, core clock
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 47
     - east
     - internal ring, core clock
   * - ``bank_raddr``, ``bank_ren``
     - out
     - 24, 4
     - south
     - read address and enable, six bits and one bit a bank
   * - ``bank_waddr``, ``bank_wen``
     - out
     - 24, 4
     - south
     - write address and enable
   * - ``bank_wdata``
     - out
     - 224
     - south
     - write data, 56 bits a bank (``{depth, id}``)
   * - ``bank_rdata``
     - in
     - 96
     - south
     - read depth, the 24-bit depth field (bits 55 to 32) of each bank's word. The triangle ID
       goes to the top's readout only.
   * - ``bank_done``
     - out
     - 1
     - south
     - one-cycle pulse: the frame is resolved and the banks are free
   * - ``bank_grant``
     - in
     - 1
     - south
     - one-cycle pulse: the banks are the tile's again
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - clock, and a synchronous reset, active low, registered at the top
   * - ``tile_id``
     - in
     - 3
     - south
     - tied at the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - scan

Bank ``b`` of the tile uses bits ``6 b + 5 : 6 b`` of the address buses, bit ``b`` of the
enables, bits ``56 b + 55 : 56 b`` of ``bank_wdata`` and bits ``24 b + 23 : 24 b`` of
``bank_rdata``. The four groups of ``bank_raddr`` always carry one address, and so do the four
of ``bank_waddr``, since a quad's four pixels share their bank address. A bank is read on a
rising edge with its ``bank_ren`` bit high and written on a rising edge with its ``bank_wen``
bit high.

The tile's own port budgets are derived from the channel timing in the integration notes,
section Port budgets of the tile. Chain and ring inputs have a negative minimum input delay, so
that the tile pads its own inputs for hold, because no cell may stand in a channel.
