Diphda-MTR interface
====================

This document gives what is seen at the ports and registers of ``mtr_top``, and of
``mtr_tile`` for integration, fully enough to verify the unit from. The function behind the
ports (cluster format, rasterization rules and readout order) is in the Diphda-MTR
specification.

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
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - ``clk`` (0 to 3), ``ring_clk`` (4)
     - scan chains

``clu_ready``, ``vis_valid``, ``vis_data``, ``ring_out_valid`` and ``ring_out_data`` come
straight from flops. ``clu_valid``, ``clu_data``, ``vis_ready``, ``ring_in_valid`` and
``ring_in_data`` go straight into flops. A beat that is not accepted must be held, with its
valid, until it is.


Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``clu_*``
     - ``clk``
     - 650 ps
     - 650 ps
   * - ``vis_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``ring_in_*``, ``ring_out_*``, ``unit_id``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - every port in mode ``shift``
     - ``clk`` or ``ring_clk``
     - 5 ns
     - 5 ns

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. ``rst_n`` and
``ring_rst_n`` are asynchronous. ``unit_id`` must be static while either reset is released.

Cluster stream
--------------

A beat is transferred on a rising edge of ``clk`` with ``clu_valid`` and ``clu_ready`` both
high. The sender holds a beat and its valid until the transfer. Clusters are framed only by
the counts in their headers (see the specification, section Cluster format), so the stream
must never lose a beat, and a frame ends with a frame-end beat. ``clu_ready`` may be low for any
number of cycles, for example while the filling cluster buffer is full or while the chain
master waits for tile credit.

Visibility stream
-----------------

When every tile has finished a frame, 512 beats leave on ``vis_`` in the order of the
specification's section Readout. A beat is transferred on a rising edge with ``vis_valid``
and ``vis_ready`` high, and ``vis_data`` holds while ``vis_valid`` is high and ``vis_ready``
low. With ``vis_ready`` held high the 512 beats of a frame are consecutive. Under backpressure
the unit may drop beats inside and read them again, which costs throughput but never changes
or reorders what leaves.

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``rst_n`` falls
     - ``clu_ready`` may still accept for up to three more ``clk`` edges (synchronizer and
       request flop), then stays low until the core has left reset. Ring requests for this
       unit are passed on unchanged from the ring side's acknowledgement until the core has
       left reset. ``vis_valid`` falls when the core enters reset.
   * - ``rst_n`` rises
     - ``clu_ready`` rises a few cycles later. The first frame can be read out only after the
       bank clear (64 cycles). Every tile's ``CONFIG`` and ``ACTIVE`` hold their reset values,
       every counter is zero, and clusters, frames and ring requests in flight at the reset
       are lost.
   * - ``ring_rst_n`` falls
     - ``ring_out_valid`` is low from the next ring edge until the ring side has left reset.
       Requests accepted before are lost. Clusters and readout are not affected.
   * - ``ring_rst_n`` rises
     - Requests are accepted again a few ring cycles later. No response to a request accepted
       before the reset leaves afterwards.

Both clocks must run while either reset is asserted, and each reset must stay asserted for at
least three cycles of its own clock. A shorter pulse may be missed, but one that is seen is
always carried through both domains.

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

Each ``ring_clk`` cycle the ring master looks at the word registered from ``ring_in``:

* A request (``response`` clear) whose ``unit`` equals ``unit_id`` is accepted when the core
  is out of reset and fewer than four accepted requests are still unanswered. Its slot then
  leaves empty, unless a response is waiting, which leaves in it.
* Any other word, and a request for this unit that cannot be accepted, leaves unchanged. The
  sender sees a returned request as not taken and sends it again.
* An empty slot carries the oldest waiting response, if there is one.

An accepted request crosses into ``clk`` through a four-entry asynchronous FIFO, travels the
internal ring through tiles 0 to 7, and its response crosses back through another. Requests
for one unit are answered in the order in which they were accepted. A response is the request
word with ``response`` set, ``data`` replaced by the read value (for a write, the written
value) and ``error`` as above. A write response carries the request's data unchanged, also
when the write was refused. A read of an undefined register returns data 0. A request whose
target does not answer comes back with ``error`` set and its data unchanged.

Responses leave only in empty slots. A sender must therefore leave empty slots on the ring,
or the four unanswered requests hold every later request of this unit off.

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
     - ``[15:0]`` frames taken since reset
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
       ``[31:16]`` cycles from the last issue of the cluster before it to its first issue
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
     - ``[15:0]`` frames read out since reset
     - 0

Other register numbers are undefined. Bits that a table does not name read as 0, the counters
wrap, and the ``CLUSTER_CYCLES`` fields saturate at 0xFFFF.

``CONFIG`` is a shadow register. A tile copies it into ``ACTIVE`` when its decoder takes the
first item of a frame (a cluster or a frame end) after reset or after a frame end, and counts
the copy in ``FRAMES``. Every triangle of a frame therefore uses one origin and enable. To
change the configuration for frame ``N + 1`` (frames counted from 0), software writes it after
``FRAMES`` has reached ``N + 1`` and before the first cluster of frame ``N + 1`` reaches the tile.
A write and a copy on one edge copy the old value.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two triangles of one tile on one pixel
     - Resolved in issue order: the nearer depth wins, and on equal depth the earlier
       triangle stays. The result does not depend on how close together they are issued.
   * - Triangles of different tiles
     - Tiles own disjoint banks, so their order is free.
   * - A frame end and clusters in flight
     - In every tile the frame end follows every cluster that came before it on ``clu_``, and
       no cluster after it belongs to its frame.
   * - The readout and a tile on one bank
     - Never at once. A tile writes its banks only between a ``bank_grant`` and its
       ``bank_done``, and the readout only between them.
   * - Two ring requests to one register
     - Answered in the order in which they were accepted. A read after a write returns the
       written value.
   * - A ``CONFIG`` write and a frame start in one cycle
     - The frame takes the old value.
   * - A ring request and cluster traffic
     - Independent. A configuration write applies to the first frame that starts after it.
   * - A request and a full set of four unanswered requests
     - The request is passed on unchanged, and its sender sends it again.

Tile ports
----------

The tile is instantiated with no parameter override. ``VERTEX_DEPTH`` is set in the shared
package.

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
     - read depth, the 24-bit depth field (bits 55 to 32) of each bank's word; the triangle ID
       goes to the top's readout only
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
     - clock; synchronous reset, active low, registered at the top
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
enables and bits ``56 b + 55 : 56 b`` of the data buses.

The tile's own port budgets are derived from the channel timing in the integration notes.
Chain and ring inputs have a negative minimum input delay, so that the tile pads its own
inputs for hold, because no cell may stand in a channel.
