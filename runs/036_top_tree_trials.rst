Top clock tree for release 1.1, judged at global route
=====================================================

Run 035's top (release 1.0's tree on the band floorplan) ended its global route with 27 clock
pins over 50 ps at TT, 14 of them over 60 ps, among them the tile ``clk`` pins at 54.5 to
64.1 ps off their shared column buffers. The ECO then buffered 9 clock pins on 8 nets after
the balance, as in release 1.0 (19 on 11 nets, seven at tile pins, run 030). These trials
give each tile pin a buffer of its own, take the clock pins' slew on a global route inside
the clock-tree stage before the balance, and judge the tree at global route. None was
detailed-routed.

Every trial ran the top's clock-tree and global-route stages on run 035's ``3_place.odb`` and
run 035's tile views, at 4 threads (G and H at 3), one top session at a time. The clock figures
come from ``make top-clock-figures`` (``flow/check/clock_tree_grt.tcl``) on ``5_1_grt.odb``,
one corner a session, on the route guides' parasitics. The baseline with main's scripts at 4
threads gave run 035's 8-thread global-route log line for line. The window runs from the
earliest bank to the latest top leaf or tile register (the tile view's range behind each pin).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 tree
     - V1: tile pin buffers
     - V2: V1 and slew split
     - F: V2 and vis_ready aim
     - H: V2, pad buffers at their sinks
   * - tile pins at SS (spread)
     - 313.3 to 330.5 (17.2)
     - 327.8 to 341.3 (13.5)
     - 339.8 to 352.0 (12.2)
     - 330.2 to 341.3 (11.1)
     - 327.8 to 331.5 (3.8)
   * - tile pin slew at TT
     - 54.5 to 64.1
     - 19.4 to 20.1
     - about the same
     - 19.4 to 20.1
     - under 50
   * - clock pins over 50 ps at TT (over 60)
     - 27 (14)
     - 17 (15)
     - 8 (3)
     - 0 (0)
     - 4 (2)
   * - banks off their aims at SS
     - 4.2 to 18.7
     - -3.1 to 29.6
     - -0.6 to 32.1
     - 0.0 to 33.8
     - -1.0 to 31.9
   * - window SS / FF (ps)
     - 174.6 / 147.3
     - 166.6 / 146.2
     - 123.1 / 108.9
     - 167.9 / 144.8
     - 142.8 / 125.5
   * - setup at SS, stage report (ps)
     - -80.7 (``vis_ready`` gate)
     - -84.3 (the same)
     - +9.2
     - +6.1
     - -28.6 (the same gate)
   * - hold at FF before the ECO (ps)
     - -63.8
     - -76.2
     - -62.0
     - -66.9
     - -58.1
   * - cells at global route
     - 27,200
     - 27,187
     - 27,409
     - 27,472
     - 27,428

V1 puts a BUFx12f 2 um inside the band at each tile pin, fed from its column net, which then
carries only two pin buffers and the bank branch. The pins' slew falls to about 20 ps at TT,
and the banks are aimed at the buffered pins. V2 routes the tree globally inside the stage
with the global-route stage's capacity reduction and splits off every clock pin over 50 ps at
SS with a BUFx12 beside its leaf driver. Leaf nets are routed like signals on M2 and M3 with
detours that the estimates on M5 miss: one readout pin read 18.8 ps on estimates and 89.1 ps
at TT on its route. V2 left three readout skid pins at up to 95.5 ps, behind a BUFx8 that the
balance had put at the old leaf driver to take over the sinks. H puts that buffer (now a
BUFx12) and its delay cells at the sinks' centre; a first try (G) left the delay cells at the
old driver, and a leaf landed 71 ps late on estimates, so it was stopped at global route. H
and V2 differ also in the global-route stage's last setup pass, which came with commit
f1a74d1.

F moves the readout skid head gate's 13 delay cells in front of its clock pin, so that the
gate's leaves meet the top registers' mean, which the ``vis_ready`` input delay counts from.
On estimates it did, but on global routes the subtree landed late (leaves at 658.9 ps against
the registers' 594.3 ps) and set the window's late end, so it was not kept. The gate's enable
runs from the port at x = 716 um to an OR2 at x = 490 um and back to the gate at 587 um. In
run 035 the ECO repaired it, and sign-off read setup +9.7 ps.

A balance of the halves and bank aims taken again on a global route at the stage's end (five
runs) did not carry through: the global-route stage routes everything again, and the halves
swung between -7.9 and +23 ps between runs of almost the same netlist. Small tree changes move
the figures by about 15 ps on the halves and 30 ps on setup at global route, and each column
above is one run.

What went into the flow
-----------------------

V1 and V2 with H's pad buffers are in ``flow/top/cts.tcl``. The ECO keeps buffering clock
pins, but only those over the sign-off limit of 60 ps at TT, and it stops if its other repairs
change a clock net (``flow/common/clock_nets.tcl``; ``make check-eco-clock-bad`` shows the
check failing on run 035's routed tile with one buffer put before a register's clock pin). On
run 035's routed top, with release 1.0's tree, it buffered 5 groups of pins on 4 readout leaf
nets and left the tile pins (50.7 to 52.9 ps at TT) alone. The top's ECO route no longer
seeds its first try with the pins of earlier runs (``flow/top/eco_pins.txt`` is removed); each
run's own list of pins without access still gets their nets routed again in the next try.

Not run
-------

No trial was detail-routed, repaired by the ECO, extracted or signed off, and the flat
clock-tree check was not run on any. With H, the top's cells at global route (27,428) leave
about 570 for the ECO under the 28,000 limit; run 035's ECO added 443. The banks end up to
32 ps past their aims at SS on global routes, against 19 ps with release 1.0's tree, and the
bank lead that the plan gives (30 ps) is not yet in the flow (25 ps).
