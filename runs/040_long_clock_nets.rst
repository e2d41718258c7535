Run 040: the clock layers on the long nets of the top's built trees, at global route
====================================================================================

Run 039's top failed sign-off on port skew (the readout skid's gated tree last) and on a
setup path behind hold buffers, and its ECO needed 1,970 cells for hold on the paths into the
top's late leaves (run 039's record). Run 038 had traced the late leaves to clock nets above
the leaves that carry no non-default rule, so that global routing may take them on M2 to
M4, and had given the trunk's rule to all 342 such nets: window 138.1 ps at SS at global
route, but setup 31 ps worse and 400 more cells.

Of those nets, 330 span less than 60 um (half-perimeter of their cells' origins). The 12
that span 60 um or more are the ones whose leaves ran late: the readout skid's ``head_clk``
(229 and 94 um) and ``spare_clk`` (202 and 85 um) nets, the readout columns' data clocks
(61 to 96 um) and the chain master's ``chain_data`` clock (60 and 76 um). This run gives the
trunk's rule to those 12 only.

How it ran
----------

Both sessions ran on run 039's build (commit 8b4cf51), on the machine of runs 035 to 039,
beside that run's last own checks and the local CI run:

1. Trial: the rule set by a scratch script on run 039's ``4_cts.odb``, then the flow's
   global-route stage (4 threads) and the clock-tree figures at global route at SS and FF
   (``flow/check/clock_tree_grt.tcl``, one corner a session, 2 threads).
2. In the flow: the same rule set at the end of the top's clock-tree stage
   (``flow/top/cts.tcl``, commit of this record), the stage run on run 039's placement at 8
   threads, then the global-route stage at 8 threads and the figures at 4.

Result
------

Global route, trial against run 039 (whose global route equals run 037's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039
     - Run 040, trial
   * - setup at SS
     - -64.55 ps
     - -36.86 ps
   * - hold at FF
     - -85.32 ps
     - -52.03 ps
   * - cells
     - 26,446
     - 26,678
   * - window at SS, earliest bank to latest leaf
     - 165.8 ps
     - 140.1 ps (529.6 to 669.6 ps)
   * - window at FF
     - 153.7 ps
     - 130.9 ps (333.8 to 464.7 ps)
   * - tile pins at SS
     - 312.2 to 347.8 ps, 35.5 ps (run 038)
     - 313.4 to 337.1 ps, 23.7 ps
   * - the top's leaves at SS
     - 554.4 to 694.3 ps, the readout skid's ``out_data`` last (run 038)
     - 557.9 to 669.6 ps, the readout skid's ``spare_data`` last
   * - clock pins over 60 ps at SS
     - 2 (run 038)
     - 11, all in the readout: five ``spare_data`` pins on one leaf net of
       ``clock_pad_344`` at 120 ps (21.5 ps on placement estimates), six column data pins at
       81 to 103 ps
   * - ``vis_ready`` gate
     - not read
     - slack -36.9 ps at SS, its 233 leaves at 639.5 ps mean against the top registers'
       599.6 ps

In the flow: the clock-tree stage with the rule wrote a ``4_cts.odb`` with the trial's
SHA-256 digest (``clock layers: trunk rule given to 12 long clock nets above the leaves``),
and its global route at 8 threads gave the trial's figures: setup -36.86 ps at SS, hold
-52.03 ps at FF, 26,678 cells.

What it decides
---------------

The rule on the 12 long nets gains at global route on every figure that run 039 failed on:
28 ps of setup, 33 ps of hold at FF and 26 ps of window, for 232 cells. It does not close the
skew: the tile pins stay 23.7 ps apart (tiles 2 to 5 later than the ends, as in run 039's
sign-off), the readout skid's leaves still end the window, and 11 clock pins exceed 60 ps
on global routes, which the ECO then buffers. The change is in the flow on ``main`` and has
had no detailed route, ECO or sign-off.
