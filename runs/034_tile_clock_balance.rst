Tile clock tree: balance across the clock gates
===============================================

The tile's sign-off reads a clock latency of 246.7 ps at SS with 53.6 ps of skew among its
registers (runs 021 to 032). This spread is more than half of the hierarchy's 100 ps skew
limit, and run 031's own clock-tree check missed that limit at SS by 29.8 ps. We measured
where it comes from and judged tree changes at global route.

Every figure below is from run 032's tile placement at 3 threads: the clock-tree stage
(``flow/tile/cts.tcl``, with its repairs), then the global-route stage. Our rerun of the
stage as committed at 3 threads gave run 032's figures exactly, so it is the baseline.
Arrivals are the late arrivals at the 7,373 register clock pins with the 5% derate, on
global-route parasitics, from a diagnostic script run one corner a session (not committed).

Cause
-----

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - every register, earliest to latest
     - 257.4 to 310.8 ps (53.4 ps)
     - 157.3 to 196.3 ps (39.1 ps)
   * - spread of the group means (83 clock-gate groups and the ungated registers)
     - 45.0 ps
     - 29.1 ps
   * - spread inside the groups alone (each group moved to one mean)
     - 17.7 ps
     - 16.2 ps
   * - clock-gate clock pins
     - 142.6 to 225.1 ps
     - 86.7 to 139.8 ps
   * - ungated registers (340)
     - 271.1 to 285.9 ps
     - 169.6 to 180.2 ps

On the tile's routed and extracted database the same measure gives 53.7 ps and a mean of
246.7 ps at SS, sign-off's figures, so the latency that sign-off reports is the mean register
arrival.

Most of the spread lies between the gate groups. The tree builder hangs the 83 clock gates
on a three-level tree and evens their subtrees with whole BUFx12 delay buffers (22 to 30 ps
each at SS) on its own wire model. Groups behind two such buffers over a two-level tree land
late (the loader's header gates at 298 to 311 ps), and large three-level groups with none
land early (the resolver's bank 3 write gate at 257 to 261 ps). The offset is there on
placement estimates already (46.3 ps), and the global routes add about 7 ps. Distance from
the clk pin moves the group means by no more than 8 ps. Inside a group, about half of the
spread is the leaf buffers' own arrival and half the leaf wire, which runs 29% on M2 and 40%
on M3, since only the root net keeps the double-spacing rule that gives the clock layers.

Trials
------

The change keeps the builder's tree and adds a balance after it: the stage routes the tree
globally, measures each group's window, and centres every group on one target. An early
group gets a chain of SLVT buffers at its gate's clock pin, sized from a table of 14.3 to
23.7 ps a cell at SS; a late group takes its clock from above the builder's delay buffers.
One trim pass follows.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spread at SS / FF
     - Mean at SS / FF
     - Latest at SS / FF
     - Setup at SS, WNS / TNS
     - Hold at FF
     - Cells
   * - release 1.0 tree
     - 53.4 / 39.1 ps
     - 258.7 / 160.3 ps
     - 310.8 / 196.3 ps
     - -16.6 / -22.2 ps
     - +5.0 ps
     - 50,865
   * - 1: target at the latest group that cannot be moved earlier (committed)
     - 28.9 / 22.9 ps
     - 272.4 / 169.1 ps
     - 307.0 / 193.5 ps
     - -19.4 / -45.6 ps
     - +5.1 ps
     - 50,962 (61 delay buffers)
   * - 2: as 1, with the leaf buffers resized for the spread inside groups
     - stopped in the clock-tree stage (EST-0104)
     -
     -
     -
     -
     -
   * - 3 and 4: target held near today's mean (4 also swaps late groups' gates to SLVT),
       tree only
     - about 38 ps at SS in the stage
     -
     -
     -
     -
     -
   * - 5: target limited so that the mean stays 3 ps early
     - 37.6 / 27.4 ps
     - 256.5 / 159.1 ps
     - 296.8 / 184.9 ps
     - -54.7 / -827 ps
     - +5.0 ps
     - 50,919

The means in this table are the mean of early and late arrival. Global routing had no
overflow in any judged trial (417,930 um of wire in trial 1, 415,637 before). The large groups
that cannot be pulled in set the floor: in trial 5 moving late groups earlier moved the setup
stage's ``edge_pair_5`` capture registers earlier too, and setup fell to -54.7 ps. In trial 2
the resizing of 102 of 164 leaf buffers moved the spread only from 53.1 to 51.4 ps before the
stage stopped.

Trial 1 is in ``flow/tile/cts.tcl``, section LATENCY BALANCE. It misses three of the aims set
for it: the spread is 28.9 ps at SS rather than about 25 ps, the mean arrival is 13.7 ps later
at SS, so the tile's port budgets and the top's bank aims move with it, and setup at global
route reads 2.7 ps worse before the ECO. The balance drifts by about 4 ps between the stage's
own global route and the global-route stage's (the vertex-store groups up to 9 ps).

With the band's tile pins
-------------------------

Trial 1 was then committed with run 033's band floorplan, and ``make tile-route`` ran in a
clean clone of that commit at 8 threads. The new bank-port pin order places the tile
differently (setup +24.22 ps at placement, against +23.77 ps). In the clock-tree stage::

   latency balance, builder's tree: registers 251.7 to 313.8 ps at SS, spread 62.1 ps
   latency balance, 15 groups trimmed: registers 295.4 to 316.9 ps at SS, spread 21.4 ps
   latency balance: 100 delay buffers in 81 groups, target 303.6 ps

At global route setup read -69.19 ps at SS (TNS -1,737 ps), against -16.64 ps in run 032, all
of the worst paths ending at the reciprocal's ``product_pair_4`` registers (required time
1,220.9 ps, so their clock had moved earlier than the launching registers'); hold +5.16 ps at
FF. On this placement the balance moved the earliest registers from 251.7 to 295.4 ps and the
latest from 313.8 to 316.9 ps, and it took away skew that these paths had used. The commit was reverted (ec73c1b). A balance that keeps
the clock of setup-critical captures, or moves them only as far as their slack allows, is
what the plan now asks for (the specification, section Clock structure). The detailed route
of this build was left running and its result is not recorded.

That reading of the -69.2 ps was wrong. Run 035 builds the same floorplan with the builder's
tree alone, and its global-route stage ended at -68.15 ps (TNS -1,601 ps) on the same
``product_pair_4`` registers. The stage's setup repair had reached +5.1 ps. Its last slew
repair then left a BUFx2 (``fanout9042``) driving 24 of the reciprocal's loads at 181 ps of
slew on those paths, and nothing repaired setup after it. One more setup pass on run 035's
global-route database gave +5.7 ps, and the stage with that pass added (commit after 4550b4a,
``flow/common/grt.tcl``, section SETUP AFTER THE SLEW REPAIR) ends at +5.23 ps on run 035's
clock-tree database at 3 threads. So the -69.2 ps says nothing about the balance, and the
balance was taken out for a cause that was not its own. Its setup cost with the band's pins
is not known.

Slack-limited balance
---------------------

A second version keeps trial 1's moves and limits each group's move by the timing between
groups. After the builder, the stage runs pin access and a global route of the tree, reads
each pair of groups' worst setup slack at SS and hold slack at FF, and moves a group only as
far as those pairs allow: a setup path keeps its slack down to 100 ps, and a hold path down to
5 ps at FF or loses at most 16 ps before the hold repair. The target is the one with the
least spread after those limits, a mean shift of 4 ps counting as 1 ps of spread. Without pin
access the groups read from 10.5 ps earlier to 12.7 ps later than in the global-route stage,
which is why trials 1 to 3 below ended wider than their in-stage figure.

Every trial ran on run 035's tile placement at 4 threads, the stage's arrivals and timing
read on ``5_1_grt.odb`` one corner a session (``flow/check/tile_clock_arrivals.tcl``). The
global-route stage of these trials ended without the last setup pass, so their setup figures
include the slew repair's BUFx2 described above.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spread SS / FF (ps)
     - Mean SS, late (ps)
     - Setup SS, WNS / TNS (ps)
     - Hold FF (ps)
     - Cells
   * - builder's tree
     - 52.7 / 36.9
     - 292.5
     - -68.15 / -1,601
     - +4.87
     - 50,900
   * - setup floor 10 ps, trim that moves the target
     - 31.4 / 24.0
     - 298.5
     - -38.00 / -323
     - +5.41
     - 50,792
   * - setup floor 10 ps, trim on a fixed target
     - 31.9 / 28.9
     - 290.1
     - -67.31 / -1,437
     - +5.07
     - 50,940
   * - setup floor 100 ps, trim from measured chain ratios
     - 43.7 / 38.6
     - 296.9
     - -66.62 / -1,643
     - +4.95
     - 50,789
   * - pin access, no trim, hold allowance 8 ps
     - 30.8 / 25.3
     - 299.5
     - -33.37 / -193
     - +5.05
     - 50,833
   * - pin access, no trim, hold allowance 16 ps (in the flow)
     - 24.7 / 23.7
     - 292.6
     - -33.85 / -236
     - +5.03
     - 50,693

The last trial is in the flow (``flow/tile/cts.tcl``, section LATENCY BALANCE): 40 delay
buffers in 26 groups, group means within 23.0 ps at SS, no overflow, and the clock-tree stage
takes about 6.5 min at 4 threads rather than 1.5 (pin access). With the global-route stage's
last setup pass (commit f1a74d1), the same placement at 3 threads gives the same arrivals and
ends at setup +5.22 ps at SS and hold +5.03 ps at FF. Six group pairs end past their limits
once the moves are made of whole cells, setup by up to 5.5 ps and hold by up to 6.3 ps (the
stage's log lists them). Part of the setup gain is incidental: ``u_setup/stage_gate[4]``
moved about 11 ps earlier, which took ``product_pair_4[67]`` from -68.2 to +10.1 ps before
the last setup pass. Port paths are not limited one by one, only through the mean.

Routed
------

The slack-limited balance, with the global-route stage's last setup pass, was taken through
detailed route, ECO, final, views and the tile's sign-off in a side build at 4 threads, from
run 035's placement (``make tile-final tile-views`` with ``TILE_CORES=4``, then ``signoff run``
with its own output folder):

.. list-table::
   :header-rows: 1

   * - Figure (tile sign-off)
     - Run 035, builder's tree, 8 threads
     - Balance, 4 threads
   * - setup at SS / hold at FF
     - +6.6 / +3.712 ps
     - +13.292 / +5.055 ps
   * - clock latency / skew
     - 260.8 / 49.8 ps
     - 262.3 / 32.7 ps
   * - port skew
     - 23.9 ps
     - 17.9 ps
   * - clock pin slew at TT
     - 34.6 ps
     - 38.1 ps
   * - power (clock)
     - 9.867 mW (4.816)
     - 10.054 mW (4.998)
   * - placed cells
     - 50,943
     - 50,721

The ECO route took one try with 0 markers. Every sign-off check passed except the record
check, which compared the power with the 9.753 mW that the side build's checkout had recorded
from run 032 (lock was not applicable, since the side build had no locked limits beside it).
The skew that sign-off reads is the spread of the tile's register clocks, so on routed
parasitics the balance takes it from 49.8 to 32.7 ps, against 24.7 ps at SS on global routes.
The build ran at another thread count than the flow's, so a clean run will not give these
figures exactly.

Not run
-------

Trial 1 was not routed in detail: a detailed route at 3 threads was stopped in its second
iteration (first iteration 14,400 markers against 13,583 for the release 1.0 tree). No spread
was measured on routed parasitics, and the ECO, sign-off, the flat checks and the top's bank
aims on the new tile views were not run. Adding cells right after ``replace_cell`` or after a
root has moved stopped the stage on EST-0104 in trials 2 and 5, so the committed code removes
and inserts buffers rather than resizing them; another placement may meet the same stop.
