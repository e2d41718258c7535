Top tree on global routes: where run 037's window comes from, and clock layers for every net above the leaves
=============================================================================================================

Run 038 is a study on run 037's top, made while run 037 routed: the global-route database
read at SS and FF by ``flow/check/clock_tree_grt.tcl`` (the sessions of ``make
top-clock-figures``, at 2 threads), and one trial of the global-route stage at 4 threads in
a scratch build from run 037's clock-tree database. Nothing of it is in the flow.

Run 037 on its global route
---------------------------

At the clock-tree stage the tile pin buffers read 323.6 to 325.7 ps and the top's leaves 547.5 to
578.5 ps on placement estimates. On the stage's global route (``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - tile pins
     - 312.2 to 347.8 ps (35.5 ps); columns 2 and 3 32.4 ps after columns 0 and 1
     - 210.4 to 242.3 ps (32.0 ps)
   * - banks
     - 528.5 to 585.9 ps, 4.2 to 21.2 ps after their aims
     - 332.8 to 376.4 ps
   * - top's own leaves
     - 554.4 to 694.3 ps, mean 597.4 ps; latest the readout skid's ``out_data`` behind the
       ``vis_ready`` gate
     - 367.8 to 486.5 ps
   * - tile registers
     - 539.7 to 611.9 ps
     - 356.6 to 420.9 ps
   * - window, earliest bank to latest leaf
     - 165.8 ps
     - 153.7 ps

Two nets make most of it. Both read far slower on their global routes than on the placement
estimates that the stage balanced on:

* ``tile_clock_half_1_net`` (BUFx24, 82 um to each of columns 2 and 3, with the trunk's
  double-spacing rule) took 58.7 um of M5 against 18.2 um on half 0's net, and its column
  buffers' inputs read 118.5 and 109.3 ps of slew against 58.3 and 60.2 ps on half 0. The
  tile pins of half 1 are 30 ps later at ``tile_clock_column_2``'s stage alone.
* The readout skid's gated tree: ``clknet_1_1_0_u_readout/u_skid/head_clk``, a BUFx12 with
  14 loads and no rule, ran 51 um on M4, 119 um on M5 and 74 um on M6. Its wire grew from
  29.0 to 47.4 fF and its loads' slew from 73 to 192 ps, and the net before it,
  ``core_clock_half_1_net`` (440 um, seven loads), gave 185 ps of slew at
  ``core_clock_gates_4``. ``out_data[42]``'s clock arrives 133 ps later on global routes than
  on estimates (falling edge, SS), 63 ps of it on the first net alone.

Of the top's 683 clock nets that drive a buffer, a delay cell or a clock gate, 341 carry a
rule (the hand-built trunk's and the tree builder's own at its roots) and 342 have none, and
global routing gives the clock layers, M5 to M7, only to nets with a rule.

Trial: the rule on every clock net above the leaves
---------------------------------------------------

The trunk's rule was set on the 342 clock nets above the leaves that had none, on run 037's
clock-tree database, and the global-route stage ran again (4 threads, 12 min):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - Trial
   * - tile pins at SS / FF
     - 35.5 / 32.0 ps, halves 32.4 ps apart
     - 9.8 / 9.0 ps, halves 1.8 ps apart
   * - tile registers at SS
     - 539.7 to 611.9 ps (72.2 ps)
     - 569.6 to 616.1 ps (46.5 ps)
   * - window at SS / FF
     - 165.8 / 153.7 ps
     - 138.1 / 134.0 ps
   * - latest leaf at SS
     - 694.3 ps, readout skid ``out_data[42]``
     - 695.5 ps, chain master ``chain_data[184]`` (behind a pad buffer)
   * - clock pins over 60 ps at SS
     - 2
     - 16
   * - setup at the stage's end, cells
     - -64.55 ps, 26,446
     - -95.77 ps, 26,845

The rule puts the halves together and takes 28 ps off the window at SS, but leaves the
window at 138 ps: the latest leaves, now the chain master's, still land about 100 ps after
the top's mean on global routes, and the banks 4 to 21 ps after their aims. The balance is
taken on placement estimates, and the plan's balance on global routes (specification,
section Clock structure) is what these figures ask for. Not taken into the flow: it costs
31 ps of setup at the stage and 400 cells, and was not routed.
