Diphda-MTR integration notes
============================

These notes derive the floorplan, the port budgets between the levels, the clock plan and
the power plan of Diphda-MTR. Figures that come from a run name it; the runs are listed in
the run table.

Tile outline
------------

The tile is sized from its own synthesized area, not from the banks, because the banks stand
unrotated in the band and four of them span only 33 um.

* The tile's floorplan stage takes the cell area after the scan swap (every flop becomes the
  scan flop of the same drive and flavour) plus the tap cells, and makes the core 58% full.
* Width is twice the height. Die height and width are 24 nm above a multiple of 48 nm, so
  that a copy at R180 keeps the M4 and M5 tracks of a copy at R0 when every tile sits on a
  48 nm grid.
* Chain and ring pins are on M4, every second track, with each east pin at the height of its
  west partner. In both rows a tile's east edge faces its successor's west edge and both
  copies have one orientation, so partner pins line up for any bit order.
* Bank ports are on M5, every second track, one group a bank, centred on the bank pair that
  serves it. Thirty pin slots stay free at the centre of each group, where the band's M5
  supply pair runs.

Top outline
-----------

* North row: ``u_tile0`` to ``u_tile3`` at R0, west to east. South row: ``u_tile7`` to
  ``u_tile4`` at R180, so that tile ``7 - c`` sits under tile ``c``.
* The band holds one row of eight banks a column: pair ``k`` holds bank ``k`` of the north tile
  and bank ``3 - k`` of the south tile, one bank at MY with its pins east and one at R0 with its
  pins west, with the mux cells of both in the gap between them. The readout strip runs under
  the banks.
* The west end holds the four cluster-buffer SRAMs, two in each corner with their pins turned
  to the middle, and between them ingest, the chain master, the ring master and every west pin.
  The east end holds the east turn and the ``vis_`` pins.
* Channels between tiles, and between a tile row and the band, are under 10 um and carry
  placement blockages, so no cell stands in them.

Port budgets of the tile
------------------------

Chain and ring hop between neighbours in one cycle with no cell in the channel.

.. list-table::
   :header-rows: 1

   * - Part of the hop
     - SS, ps
   * - neighbour's edge flop, clock to output
     - 50
   * - its wire to the pin
     - 25
   * - 10 um channel
     - 10
   * - clock difference of adjacent tiles
     - 15
   * - derate and one repeater
     - 20
   * - input delay of ``chain_in_*`` and ``ring_in_*``
     - 120

``chain_out_*`` and ``ring_out_*`` leave the neighbour the same 120 ps. For hold, the
neighbour's data may arrive up to 20 ps before the tile's clock, so the minimum input delay of
``chain_in_*`` and ``ring_in_*`` is -20 ps and the tile pads its own inputs.

Bank ports follow the resolver's budget (the specification, section Resolver): address,
enables and write data leave a flop, cross the channel to the top's mux and come back over the
bank with its setup, which leaves the top 600 ps. Read data follows the 218 ps access (240 ps
with the 10% derate of a typical-only view), the wire over the bank and the channel, which
leaves the tile 300 ps of its cycle (input delay 700 ps). ``bank_done``, ``bank_grant`` and
``rst_n`` are registered at the top and get 300 ps.

Clocks
------

* Insertion delay is at most 595 ps to every register and macro clock pin, tile flops
  included, and skew across the hierarchy at most 100 ps.
* Adjacent tiles, and the west end and east turn against their tiles, arrive within 15 ps of
  each other at FF, because the channel hops have no room for hold cells.
* Bank clock pins arrive earlier than the tile flops that feed them, so that the wire detour
  covers the banks' 55 ps of derated hold.
* ``ring_clk`` has a small tree at the west end.

The core clock enters on M5 at the south edge, in the channel between columns 1 and 2, under
the middle of the band. Two hand-placed trees start from it at the band's lower edge, each
with a BUFx24 root and a BUFx24 for each half of the die:

* The tile tree has one buffer for each column, which drives both tile pins of that column.
  The four columns see equal wire, so adjacent tiles differ only by their own trees.
* Each column's eight banks hang on a branch of the column net: hold-buffer delay cells, a
  driver and one buffer for each bank. The banks arrive 25 ps ahead of the tile view's
  earliest flop, so that they are earlier than every tile flop that feeds them and still
  inside the skew target.
* The top tree has six taps (west end, the four columns, east end) for the top's flops and
  the cluster-buffer SRAMs. Clock gates within 40 um of each other share a buffer beside
  them, fed from their half. The tree builder builds the trees below the taps, below every
  clock gate and for ``ring_clk``.
* After the trees are built, a leaf later than the tile view's latest flop takes its input one
  level up, and every earlier leaf gets delay cells until it ends within 30 ps below that
  flop. A clock gate whose leaves are all early gets the delay at its own clock pin. The
  registers that capture the cluster stream aim 20 ps earlier, because their input budget
  counts from the mean arrival.

The tree builder alone is not used, because it puts the tiles and the memories on one macro
tree with the clock gates and balances the register tree against it: a first run clocked the
top's flops between 467 and 1,108 ps at SS (run 006).

The tile's own tree is built of SLVT buffers, which keep its flops 181 to 245 ps behind its
``clk`` pin at SS (the tile view's clock tree paths), so that the top's part of the 595 ps
insertion delay is about 330 ps.

Inside the tile the scan stitch keeps the flops of one gated clock together, so that a scan
link rarely joins two clock gates' trees (run 005).

Power
-----

* The tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
* The top adds M7 straps, an M8 and M9 mesh and its supply pins on M9. The band has its own M5
  and M6 grid over the banks to reach their M4 supply stripes.
* The 2% static drop of each rail is shared: 0.5% in a tile and 1.5% at the top, because the
  drops of the two levels add. The banks count 0.6 mW each and the cluster-buffer SRAMs
  1.5 mW each.
* SLVT cells are at most 25% of each level's cells. LVT is the first flavour, so flops are
  LVT. The tile's clock buffers are SLVT, the top's LVT.

Scan
----

Every flop is swapped to the scan flop of its drive after the floorplan and stitched by
location after global placement: four chains in each tile, and at the top four core chains
that run through tiles 0 to 7 and then through the top's own flops, and one ``ring_clk``
chain. The top's segment comes last, so that every tile's ``scan_in`` keeps its RTL
connection.
No chain ends on a synchronizer, and every clock gate has its test enable on ``scan_en``.
