Clock tree study on run 025's top: the late half and the late leaves
=====================================================================

Run 025's top failed the own clock-tree check, flat over both levels with sign-off SPEF::

   FAIL  SS skew clk: 127.0 ps over 62369 pins, 417.9 ps at u_bank_band/g_tile[7].g_bank[2].u_bank/u_macro/wclk
         to 544.9 ps at u_readout/u_skid/spare_data[36]$_DFF_P_/CLK (limit 100)
   FAIL  FF neighbours u_chain_master+u_ring_master > u_tile0: capture -16.4 ps after launch
   FAIL  FF neighbours u_tile3 > u_east_turn: capture -23.9 ps after launch
   FAIL  FF neighbours u_east_turn > u_tile4: capture 25.2 ps after launch

We traced it on run 025's final database and tried one fix in a scratch build. The fix
evened out the two halves of the tile tree but made the skew and hold worse, so it has not
landed. The figures below are OpenROAD arrivals at the top level with the tile's Liberty
views, late and with the 5% derate, one corner a session. They read higher than the
check's flat figures, which are the mean of early and late.

Half 1 of the tile tree
-----------------------

On ``6_final.odb`` with ``6_final.spef`` of run 025, at SS (FF in brackets):

.. list-table::
   :header-rows: 1

   * - Cell or pin
     - Half 0 (columns 0, 1)
     - Half 1 (columns 2, 3)
   * - ``tile_clock_root`` output
     - 88.8 (51.3) ps
     - 88.8 (51.3) ps
   * - half buffer input
     - 152.2 (113.9) ps
     - 153.1 (114.9) ps
   * - column buffer inputs
     - 221.2, 221.4 (157.1, 157.3) ps
     - 231.2, 231.5 (166.7, 167.0) ps
   * - column buffer outputs
     - 267.6, 268.6 (181.3, 182.0) ps
     - 283.7, 283.8 (194.6, 194.8) ps
   * - tile ``clk`` pins
     - 279.5 to 281.0 (192.5 to 194.1) ps
     - 295.6 to 297.1 (206.1 to 207.6) ps

The clk port (373.3, 0 um) and the root net are not the cause: both half buffers take their
clock within 0.9 ps. Loads are not either: each column net carries two tile pins and one
HB4xp67 at the head of its bank branch (39 to 40 fF in all four), and each bank branch has
eight bank buffers on 150 to 160 um of wire. The difference is the half net. In the DEF,
``tile_clock_half_0_net`` runs 175.7 um (M6 163.7, M5 9.7) and ``tile_clock_half_1_net``
212.2 um (M6 164.1, M5 46.9), 21.6 against 28.9 fF. It reaches its column buffers 9.5 ps
later, and their slower input edge costs another 6 ps.

The half buffers and their column buffers stood at one height, so the only short route was
one M6 lane. Global routing of the same stages on unchanged scripts
(``mtr_top_before/5_1_grt.odb``) gave half 1 that lane's detour already: M6 at y = 116.3
to 119.1 um, with M5 legs of 14 to 17 um at x = 462.8, 538.6 and 619.6 um, where half 0
ran at y = 106.0 um. In the band between y = 101.5 and 107.5 um the signal nets hold 2,252
um of M6 guide over half 1 and 1,530 um over half 0, since the readout's logic sits in the
east half. Placement estimates, on which the tree is balanced, see no detour: the eight pins
lie within 2.1 ps (321.9 to 324.0 ps) in ``mtr_top_before/4_cts.odb``.

Ends of the window
------------------

The early end is the banks of tiles 0, 1, 6 and 7 (417.9 to 426.4 ps at SS in the check),
which hang on half 0's column nets. The late end is the readout, and its latest pins sit
behind the ECO's clock-pin buffers, which came after the balance:

.. list-table::
   :header-rows: 1

   * - Pins (check, SS)
     - Arrival
     - ECO buffer and its driver
   * - ``u_readout/u_skid/spare_data[36]``
     - 544.9 ps
     - ``clock_slew_9`` at (700.3, 99.1) um, off ``clock_pad_236`` at (670.6, 87.5) um
   * - ``u_readout/read_address[5,7,9,11]``
     - 522.6 to 523.1 ps
     - ``clock_slew_0``, off ``clkbuf_2_0__f_core_clock_tap_1_net`` 80 um away
   * - ``u_readout/g_column[2].data[103,164]``
     - 520.3, 520.5 ps
     - ``clock_slew_2`` and ``_3``, 26 to 28 um from their leaf driver
   * - ``u_readout/bank_grant[6]``
     - 513.8 ps
     - ``clock_slew_1``

``u_readout/bank_grant[1]``, ``owns[1]`` and ``clear_last[0]`` (523.7 to 524.1 ps) have no ECO
buffer. Some leaf nets reach sinks 70 to 170 um from their driver. ``clock_pad_254``, a
BUFx8 that the balance puts at the old driver's place to take over a net's sinks, drives
flops from x = 458.7 to 640.2 um.

Neighbours at FF
----------------

Mean arrivals in the check's ``arrivals.tsv`` at FF: tile 0's west capture registers
(``u_chain_node/west_*``, ``u_ring_node/west_*``) 307.7 to 321.5 ps, the chain master's
launch registers up to 346.7 ps, the east turn's from 294.0 ps (``ring_out_data``) to
301.4 ps (``chain_out_retire``), tile 3's ``chain_out_data`` 318.6 ps and tile 4's
``west_data`` 321.4 ps. The
tile's port registers sit early in its tree (about 180 ps behind its pin at SS), while the
balance aims every top leaf 15 ps below the tile view's latest register (262.3 ps behind the
pin). For the east turn, the estimate's error is also largest. Its clocks come through
``core_clock_gates_5`` at (702.9, 125.5) um, 190 um from ``core_clock_half_1``. Placement
estimates put that buffer's input at 319.0 ps and the SPEF at 249.1 ps, while tile 3's pin
moved only from 321.9 to 296.9 ps. East-turn capture minus tile 3's pin reads 244.7 ps on
estimates and 187.3 ps on SPEF, so the east turn ends early. Half 1's 14 ps at FF then puts
tiles 3 and 4 further ahead of it.

Trials
------

Each trial copied run 025's ``3_place.odb`` and the tile's views into a scratch folder,
then ran the clock-tree and global-route stages of ``flow/stages.mk`` at 4 threads
(``make TOP_BUILD=... TOP_CORES=4``). The baseline on unchanged scripts repeated run 025's
clock-tree log line for line.

1. Half buffers at the band's north edge, 16 um above the columns, and a buffer for each
   group of leaf sinks over 25 um from their driver. The halves came within 5.4 ps at
   global route, but tile pins rose 29 ps on placement estimates, the 42 new buffers made
   leaves up to 648.6 ps against an aim of 600.1 ps, and hold at FF read -50.4 ps.
2. The same leaf buffers on the driver's input net, with the halves halfway down. Leaves
   still reached 620.1 ps against an aim of 566.5 ps. Stopped after the clock-tree stage.
3. Half buffers halfway between the root and the column buffers, and nothing else (not
   committed). Every route from the root to a column is then as long as before,
   and both nets can take any lane over their rise.

Trial 3 against the baseline, at global route (``5_1_grt.odb``, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Trial 3
   * - tile pins, half 0 / half 1, SS
     - 325.6-328.2 / 341.9-345.1 ps
     - 301.1-313.4 / 309.0-311.3 ps
   * - half 1 minus half 0, SS / FF
     - +15.8 / +13.5 ps
     - +3.8 / +3.5 ps
   * - banks, SS
     - 522.9 to 548.8 ps
     - 496.9 to 515.2 ps
   * - latest top leaf, SS
     - 631.0 ps (``u_readout/u_skid/out_data[227]``)
     - 647.3 ps (``u_readout/u_skid/spare_data[228]``)
   * - window (banks, pins plus the view's registers, top leaves), SS / FF
     - 108.1 / 129.0 ps
     - 150.4 / 149.9 ps
   * - top minus tile pin at FF: west launch, east capture, east launch
     - 166.3, 128.5, 125.8 ps
     - 187.0, 156.0, 155.9 ps
   * - setup at SS; hold at SS / FF (stage report)
     - +5.07 ps; -1.18 / -25.20 ps
     - -4.21 ps; -29.58 / -43.17 ps
   * - cells without taps, overflow
     - 27,260; 0
     - 26,978; 0
   * - tile pins, placement estimate (``4_cts.odb``); delay cells
     - 323.7 ps; 331
     - 319.5 ps; 285

The halves now agree, but the tile tree arrives 24 ps earlier at global route than the
placement estimate says, and the balance has aimed the top's leaves by that estimate. The
banks and the tile pins moved ahead of the top's leaves, so the window grew by 42 ps at SS
and hold at FF by 18 ps. The fix for the halves needs an aim that follows the routed trunk.
The tree's placement estimate misses by branch: -25 to -43 ps at the tile pins and -70 ps
at the east end on run 025's SPEF. The top's port registers would need the tile's port
registers as their aim, which the tile's views do not give. ``flow/top/cts.tcl`` on main
is unchanged.

Not run
-------

No detailed route, ECO, extraction or sign-off was run on any trial, and the own clock-tree
check was not run on them. The figures above come from global-route or placement
parasitics, so the check's figures after a fix are not known. The ECO's clock-pin repair was
not changed. Figures named for run 025 come from its ``6_final.odb``, ``6_final.spef``,
``6_final.def`` and the check's ``arrivals.tsv``.
