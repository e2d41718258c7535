Clock tree trials on run 026's placement
========================================

Run 026's own clock-tree check, flat over both levels on the sign-off SPEF, failed four
items::

   FAIL  SS skew clk: 129.8 ps over 62369 pins, 408.5 ps at u_bank_band/g_tile[7].g_bank[2].u_bank/u_macro/wclk
         to 538.3 ps at u_readout/g_column[2].data[140]$_DFF_P_/CLK (limit 100)
   FAIL  FF neighbours u_tile1 > u_tile2: capture 24.1 ps after launch
   FAIL  FF neighbours u_tile3 > u_east_turn: capture -33.2 ps after launch
   FAIL  FF neighbours u_east_turn > u_tile4: capture 34.3 ps after launch

This record traces one more cause in run 026's final database and judges ten changes to the
top's clock-tree and global-route stages at global route. None of them went on to
detailed routing, and ``flow/top/cts.tcl`` and ``flow/common/grt.tcl`` on main are
unchanged. It is the third recorded attempt at this item, after runs 018 and 027.

The tile pins behind the ECO's buffers
--------------------------------------

In run 026's ``6_final.v`` seven of the eight tile ``clk`` pins hang on a BUFx12 of their
own, ``clock_slew_12`` to ``clock_slew_18``. Each of these was placed 5 to 7 um inside the band
from the pin. They came from the ECO's clock-pin repair, which run 026 was the first to run
at 50 ps. Only ``u_tile1``'s pin stays on ``tile_clock_column_1_net``. The ECO ran after the
tree had been balanced, so the buffer's delay lands on the seven tiles and not on the banks
or the top's leaves. Run 025, which repaired at 60 ps, had 10 buffers on 5 nets and none at
a tile pin. Run 026 had 19 buffers on 11 nets.

The earliest flop of each tile in the check's ``arrivals.tsv`` (SS, mean of early and late)
shows the step. ``u_tile1`` and ``u_tile6`` share one column net:

.. list-table::
   :header-rows: 1

   * - Tiles
     - Earliest flop
     - Latest flop
     - Pin
   * - ``u_tile1``
     - 445.0 ps
     - 498.6 ps
     - on the column net
   * - ``u_tile0``, ``u_tile7``
     - 464.9, 464.7 ps
     - 518.5, 518.3 ps
     - behind an ECO buffer
   * - ``u_tile6``
     - 470.3 ps
     - 523.9 ps
     - behind an ECO buffer
   * - ``u_tile2`` to ``u_tile5``
     - 479.1 to 481.0 ps
     - 532.7 to 534.6 ps
     - behind an ECO buffer (half 1)

The buffer costs about 25 ps at SS (tile 6 against tile 1). That accounts for the tile 1 to
tile 2 hop: tile 2 is later by the buffer and by half 1's lag of run 027. It also moves tiles
3 and 4 away from the east turn, whose registers sit on the top's own tree. And it widens
the window at SS: the banks keep their aim from the clock-tree stage, so every bank except
tile 1's leads its tile's flops by about 25 ps more than planned. The least bank margin,
23.8 ps, is at tile 1, the one tile without the buffer. On global routes with run 026's
scripts the tile pins read 56.1 to 65.0 ps of slew at TT, so the column nets cannot meet the
50 ps repair target as they are. The late end of the window, the readout's
``g_column[2].data[140]`` at 538.3 ps, is behind an ECO buffer too (``clock_slew_5``).

Leaves on global routes
-----------------------

The tree is balanced on placement estimates, with the clock wire taken as M5. On global
routes the top's leaves move by tens of picoseconds, and not by the same amount. Two
readout skid leaves on global routes, slow corner, late:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Run 026's scripts
     - Trial 1 below
   * - ``clkbuf_leaf_23_u_readout/u_skid/head_clk`` (BUFx8, 9 sinks, 14 fF)
     - 96.3 ps through the leaf buffer
     - 162.0 ps
   * - ``clkbuf_leaf_24_u_readout/u_skid/head_clk`` to ``out_data[227]``
     - 118.9 ps of wire to the sink, 396 ps of slew there
     - (another leaf is latest)

The balance gave every top leaf its aim to within 30 ps on the estimates (555.8 to
585.4 ps in run 026's clock-tree log). On global routes they spread from 532.1 to
631.0 ps. A leaf that lands late has no delay cell to give up, and the trials below move
the latest leaf between 624.8 and 684.0 ps.

Trials
------

Each trial ran the top's clock-tree and global-route stages of ``flow/stages.mk`` on run
026's ``3_place.odb`` and the tile's run 026 views, in a scratch clone of f54910b with
changed scripts, at 3 to 8 threads. Figures come from the global-route stage's report
(setup at SS, hold at SS and FF, cells) and from a probe on ``5_1_grt.odb`` with
global-route parasitics, one corner a session, late arrivals with the 5% derate. These read
higher than the check's flat figures, which are the mean of early and late. "Window" runs from
the earliest bank to the latest of the top's leaves and the tile pins plus the view's
register range. "East" is the mean of the east turn's capture registers minus tile 3's pin
at FF: 128.5 ps in run 026's scripts, where the flat hop read -33.2 ps after the ECO had put
about 12 ps on tile 3's pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Halves SS (ps)
     - Window SS / FF (ps)
     - East FF (ps)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - run 026's scripts
     -
     - +15.8
     - 108.1 / 129.0
     - 128.5
     - +5.07
     - -1.18 / -25.20
     - 27,260
   * - 1
     - a BUFx12 for each tile pin, 6 um inside the band
     - +16.1
     - 150.7 / 144.8
     - 127.0
     - +5.32
     - -12.66 / -56.09
     - 27,339
   * - 2
     - 1, with leaf clusters of at most 10 sinks within 25 um
     - +1.2
     - 111.3 / 106.3
     - 145.0
     - -32.61
     - -7.85 / -22.79
     - 27,054
   * - 3
     - leaf clusters as in 2, nothing else
     - -0.2
     - 159.3 / 136.8
     - 159.2
     - +6.37
     - -65.23 / -72.57
     - 27,034
   * - 4
     - BUFx24 column buffers, leaf clusters as in 2
     - +9.9
     - 106.5 / 97.0
     - 121.5
     - +2.26
     - -0.53 / -26.03
     - 26,780
   * - 5
     - 1 without the column buffers: each half drives its four pin buffers
     - +12.2
     - 131.3 / 122.5
     - 128.9
     - -12.42
     - -5.16 / -40.26
     - 27,318
   * - 6
     - 5, with leaf clusters as in 2
     - +10.4
     - 135.8 / 100.0
     - 141.3
     - +5.60
     - -5.05 / -30.52
     - 27,030
   * - 7
     - 1, then a balance on global routes (below)
     - +1.6
     - 137.4 / 141.2
     - 140.4
     - +5.32
     - -13.72 / -56.09
     - 27,359
   * - 8
     - 4, then the balance on global routes
     - +9.9
     - 106.5 / 97.0
     - 134.4
     - -16.18
     - +2.42 / -26.03
     - 26,796
   * - 9
     - 2, then the balance on global routes
     - +1.2
     - 111.3 / 106.3
     - 149.6
     - -32.61
     - -8.59 / -23.28
     - 27,072
   * - 10
     - 7, taking delay cells out of late leaves, and a buffer among a late leaf's late sinks
     - +1.6
     - 143.9 / 144.5
     - 140.4
     - +5.32
     - -20.97 / -60.17
     - 27,346

The balance on global routes (trials 7 to 9, ``flow/top/clock_rebalance.tcl`` in the scratch
clone, sourced by the global-route stage after the first global route) takes the clock-tree
stage's aims again on global-route parasitics: it pads the earlier half of the tile tree,
re-aims each bank at its tile's pin and the view's feeding register, pads clock gates whose
leaves all arrive early, and pads early leaves, each step followed by an incremental global
route. It added 16 to 19 delay cells in each trial. Two things stopped its first versions. A
cell made in the database directly left the parasitic estimate stale, and the next
``repair_design`` stopped with EST-0104 ("inconsistent parasitics state"). With the
resizer's ``insert_buffer`` instead, the first call stopped on a segmentation fault in the
detailed placer (``pointOffMacro``) until ``detailed_placement`` had run once in the session.
Taking delay cells out of late leaves used the database directly as well and was left off
until trial 10, which takes them out with the resizer's ``remove_buffers``: 12 came out, and
the next repair ran.

Trial 10 also tried a BUFx12 at the centre of each late leaf's late sinks, kept only where
those sinks then arrived earlier. Of 48 tried, 2 were kept. Most late leaves are whole gated
trees that came out late on their global routes (the readout's ``g_column[1].data_clk``, 12
of its leaves at 621 to 637 ps), not long wires, and a buffer only added its own 20 ps. The
latest leaf, ``out_data[231]``, read 684.0 ps before the buffer, 706.4 ps with it, and
690.5 ps after it was taken out and the net routed again.

The single delay cell before half 0 of trials 7 and 10 evened the halves at SS (+1.6 ps), for
which it was sized, but not at FF (+9.1 ps). Trial 9 started with even halves and stayed even
at both corners (+1.2 and +0.5 ps).

Reading
-------

* The ECO's buffers at seven tile pins are a cause that this record adds to run 027's. A
  buffer for each tile pin in the tree (trial 1) puts each half's four pins within 0.6 and
  1.4 ps on global routes, against 2.6 and 3.2 ps. But it makes the tile pins about 15 ps later
  and the aims with them, and the readout skid's leaf ``clkbuf_leaf_23`` took a longer route
  (162.0 ps). That moved the window's late end to 684.0 ps, and hold at FF to -56.1 ps.
* Smaller leaf clusters (trials 2 and 3) change the readout's wiring. With it the half-1
  detour of run 027 goes (halves within 1.2 ps). But the late end moves by tens of
  picoseconds either way: window 111.3 ps and hold at FF -22.8 ps in trial 2, 159.3 ps and
  -72.6 ps in trial 3. Trial 2's setup, -32.6 ps, is the ``vis_ready`` path to the readout
  skid's head gate enable. Its input delay counts from the mean arrival of the top's
  registers, which moved later than the gate's own clock.
* BUFx24 column buffers with the smaller clusters (trial 4) give the best global-route
  figures: window 106.5 and 97.0 ps, setup and hold near run 026's scripts, and 480 fewer
  cells. But the tile pins still see 51.5 to 62.7 ps of slew at TT, so the ECO would buffer
  some of them again.
* With no column buffers (trials 5 and 6) the pin buffers leave the tile pins' arrival where
  it was. But the bank branches, which then hang on the half nets, end up to 42.5 ps past
  their aims at the clock-tree stage.
* The balance on global routes evens the halves where a delay step fits (trial 7: +16.1 to
  +1.6 ps). It also moves the east turn 13 ps later against tile 3, which is where its hops
  need it to go. It cannot pull in a late leaf. And its delay cells on the early leaves make
  the top's mean register arrival later, which costs the ``vis_ready`` gate path (trial 8:
  -16.2 ps against trial 4's +2.3 ps).

No trial has both a window at global route that leaves room for the ECO (at most about
95 ps at SS) and setup and hold no worse than run 026's scripts. So none was routed.

What stays
----------

The clock-tree item stays pending with run 026's figures. A fix needs three parts together,
each seen here alone:

* the tile pins driven alike in the tree itself (trial 1), so that the ECO leaves them alone
  and the banks are aimed at the buffered pins;
* the balance taken on the global routes, not only the placement estimates, for the halves,
  the banks and the leaves that arrive early, the east turn among them (trials 7 to 10), with
  the ``vis_ready`` gate's clock moved with the registers that its input delay counts from;
* late leaves that have no delay to give up: whole gated trees that land late on their
  global routes need the rest of the tree, the tile's included, to move later with them, as
  the clock-tree stage's delay line does on estimates, within the 595 ps insertion limit. A
  buffer among the late sinks (trial 10) does not do it, and the ECO's clock-pin buffers,
  which come after the balance, land as late leaves.

Not run
-------

No trial was routed in detail, repaired by the ECO, extracted or signed off, and the own
clock-tree check was not run on any of them. The figures are global-route estimates, so
the check's figures after any of these changes are not known. The trials ran in a scratch clone of
the repository with a build folder of its own, and the scripts of each trial are not committed.
