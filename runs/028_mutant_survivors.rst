Mutant survivors 15 and 23 at the top
=====================================

Run 025's sign-off left four survivors in the top's full mutant draw, 26 of 30 caught. Run
017's record argues two of them (9, the chain master's ``nothing_out``, and 17, the ring
bridge's ``in_flight_zero``). Here we take the other two. Survivor 15, in a tile's reciprocal,
now meets a new test. Survivor 23, in the east turn, changes no output in any legal sequence.
The RTL and the flow are unchanged. Both runs were::

   signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/mtr_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT

The figures before come from run 025's sign-off reports of the top and the tile, and those
after from two ``--only`` runs with output folders of their own, one a level. With the RTL unchanged both runs drew the same mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (run 025)
     - After (``top1``, ``tile1``)
   * - top
     - all
     - 26 of 30
     - 27 of 30
   * - top
     - control
     - 17 of 20
     - 17 of 20
   * - tile
     - all
     - 30 of 30
     - 30 of 30
   * - tile
     - control
     - 19 of 20
     - 19 of 20

Bench, coverage and mutants pass at both levels in both runs. Coverage is unchanged: 100.0%
of lines at both levels (1,045 of 1,045 at the top, 698 of 698 in the tile), and 99.5% of
branches at the top (400 of 402) and 99.2% in the tile (240 of 242).

Survivor 15: the gradient limit
-------------------------------

The mutant is ``rtl/mtr_reciprocal.sv:307: bit 2 of '~leading_4' stuck at 1, in the logic of
u_tile2.u_raster.u_reciprocal.limit_mask``. Yosys reads ``~leading_4`` once for each bit of
``limit_mask``, and the drawn one feeds bit 9 alone. In the mutated netlist it reads::

   assign _41209_ = { _41208_[4:3], _37715_, _41208_[1:0] } <= 4'h9;
   assign _37715_ = _41208_[2] | _37866_[15];

``~leading_4`` is ``L``, the leading one of the area, so the mutant computes bit 9 of the mask
as ``(L | 4) <= 9`` instead of ``L <= 9``. The two differ only for ``L`` of 8 and 9 (areas 256
to 1023). Mask bit 9 guards bit 41 of ``|n| r1``, so when that is the highest bit set (for
``L = 8`` with bit 40 clear as well) the mutant passes the low 31 bits of the shifted product
instead of ``2^31 - 1``. The specification (section Triangle setup, Depth plane) limits ``gx``
and ``gy`` to that value. No case reached the limit, since a gradient above it means a depth
slope over 2^15 per 1/16 pixel, and with vertex depths at most 65535 apart only a triangle
less than 2/16 pixel across along that gradient can have it.

We added a gradient-limit frame to the geometry case, checked against the model like every
other frame. Every tile gets one thin triangle for each leading bit ``L`` of the area from 1 to
10 and each top bit of ``|n| r1`` from ``L + 32``, where the gradient first passes the limit,
to 42, 55 triangles a tile. Each passes through one sample point on its edge from v0 to v1,
between the ends, so that the point's depth takes both gradients. The generator keeps a
triangle only when that depth changes if a limited gradient is taken as its low 31 bits
instead, and when no other triangle of the tile covers its pixels. An area of 1 has no lattice
point between its corners, so ``L = 0`` is left out, and ``|n| r1`` stays below 2^43 for any
offsets, so no input reaches mask bit 11.

Applied by hand to every tile of a copy of the RTL, the mutant fails the geometry run with 19
readout beats of the new frame wrong, in all eight bins, as the model predicts. The design
passes. In the sign-off run, with the mutant in tile 2 alone, the geometry run failed on the
two triangles of tile 2 that meet it (areas 260 and 1023), in three beats::

   ERROR at 11595.5 ns: readout beat 2735 (frame 5 bin 2 quad 47) differs
     frame 5 bin 2 quad 47 bank 3 pixel (15,11): word 00a430f498c4b057, expected depth a31217 id 98c4b057

We also applied other limit faults to the model alone. With any one of mask bits 1 to 10 held
at 0, 16 to 47 readout beats of the frame change, and with no limit at all, 298.

Survivor 23: the east turn's frame-end reset value
--------------------------------------------------

The mutant is ``rtl/mtr_east_turn.sv:39: bit 0 of a constant inverted in 'if (reset) begin', in
the logic of u_east_turn.chain_out_frame_end``. On an edge where ``reset`` is high, the east
turn's ``chain_out_frame_end`` takes 1 instead of 0. Run 017's record gives the same change as
top 22, argued only from the edge on which the east turn and tile 4 leave reset together. The
argument below holds for any timing of the two resets, including power-up and a core reset in
mid-traffic.

* On the same edge ``chain_out_valid`` takes 0, in both designs. On every other edge both flags
  take tile 3's values, which the mutant cannot reach, since nothing flows from tiles 4 to 7
  back to tile 3 or the chain master except the retire fields.
* So after any edge the east turn's flag differs only while its valid is 0. Each register stage
  of tiles 4 to 7 (``west_*`` and ``chain_out_*`` in ``mtr_chain_node``) either resets both
  flags to 0 or takes both from the stage before it on the same edge. By induction, a stage's
  flag can differ only while that stage's valid is 0, and every valid is the same in both.
* Inside a tile, ``west_frame_end`` is read only in ``beat_valid = west_valid & (west_frame_end |
  west_bins[tile_id])``, which is 0 while ``west_valid`` is 0, and as ``beat_frame_end``. The
  loader reads that only under ``beat_valid``, in ``header_beat``, in the ``write_slot`` toggle
  and in the item queue's push, and the queue stores ``push_data`` only on a push.
* Tile 7's ``chain_out_frame_end`` goes nowhere, since the chain master takes only the retire
  fields from the chain tail.

No loader, decoder or port therefore sees a different value in any cycle, and the mutant is
equivalent. Mode ``shift`` is left out, because the netlist's scan flops take their chain
input there, not this reset value.

Bench time
----------

The new frame adds 5,650 ``clk`` cycles to the geometry run (8,758 before, 14,408 after), and
the twelve runs now take 232,736 cycles (227,086 before). The tool's ``rtl_simulation_s`` at
the top went from 22.6 s in run 025 to 23.4 s, and at the tile level, which runs the same
bench, from 22.8 s to 26.8 s. Both runs shared the machine with a layout run, so these
figures move with its load. All are inside the 40 s that the tool allows.

Not run
-------

Gate-level simulation of the new frame on the final netlists was not run, since no netlist
was built for this change. The next ``make signoff`` runs it.
