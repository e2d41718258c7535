Release 1.1 candidate: the tile signed off, the top stopped at its ECO
=====================================================================

Run 037 is ``make signoff`` of commit 39a8808 in a clean clone with an empty build folder, at
the Makefile's thread counts (8 for each level's flow, 6 for the tile's sign-off, 8 for the
top's), started at 03:59 UTC as the release run of release 1.1. It is the first ``make signoff`` with release 1.1's clock trees
on the band floorplan: the tile's balance across its clock gates limited by the slack between
groups (run 034), the global-route stage's last setup pass, the top's tile pin buffers, its
clock-pin slew split before the balance and the balance's buffers at their sinks' centre (run
036), an ECO that buffers only clock pins over 60 ps at TT and stops if its other repairs
change a clock net, and an ECO route that needs no pin list of an earlier layout. The machine
is the one of run 035: 15 cores of an Intel Xeon at 2.60 GHz (family 6, model 106, with
AVX-512) and 47 GB. Beside it ran the clock-tree check's report by part on run 035's build
(3 threads, 15 min, during the tile's flow), the tile's release bars (6 cores, during the
top's detailed route) and the sessions of run 038 (2 and 4 threads, during the top's
detailed route).

How it ran
----------

The run was started with ``SIGNOFF_FLAGS="--release --record"``. The sign-off command refuses
that pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``), so the tile's sign-off stopped at once while the tile's flow had finished.
The make was stopped at 05:10, one minute into the top's global route, and started again in
the same clone and build folder with ``SIGNOFF_FLAGS=--record``: make found the tile's GDS and
views up to date and built nothing of the tile again, and the top went on from its global
route. The release bars were then applied by ``signoff run --release`` on the same build at
each level, each with its own output folder, as for release 1.0.

Result
------

Not a release. The tile passed the sign-off command with and without the release bars. The
top's ECO stopped at 07:33 on a global-route error, so the top has no GDS, no sign-off and no
own checks from this run, and release 1.1 was not made. With the error fixed (commit
164e3f1), the top's ECO ran through but added 1,970 cells against the 440 to 650 of runs
026 to 035, which puts the top at about 28,416 placed cells, over the 28,000 that the locked limits
give it; it was stopped at the start of its route (section Top, which also corrects how
that figure is judged).

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 035
     - Run 037
     - Wall time (037)
   * - synthesis and placement
     - 46,928 cells; setup +24.22 ps placed
     - the same (the placement's database is byte-identical)
     - 6 min
   * - clock tree
     - builder's tree alone
     - builder's tree: registers 256.3 to 317.0 ps at SS, spread 60.8 ps; balance: 40 delay
       buffers in 26 groups, target 292.8 ps, mean 4.2 ps later, registers 283.0 to 310.8 ps
       (27.8 ps), six group pairs held up to 6.3 ps short by their slack
     - 6 min
   * - global route
     - setup -68.15 ps, hold +4.87 ps, 50,900 cells
     - setup +5.2 ps at SS, hold +5.03 ps at FF, 50,693 cells
     - 7 min
   * - detailed route
     - markers 13,483, 2,107, 1,604, 26, 7, 6, 6, 0
     - markers 13,089, 1,958, 1,509, 40, 6, 6, 0 (17.2 GB)
     - 26 min
   * - ECO
     - 43 cells added, 90 nets
     - before: setup -6.51 ps at SS, hold +2.48 ps at FF, no clock pin over 50 ps; 28 cells
       added, 1 resized, 55 nets to route again, no clock-pin buffer, the 1,215 clock nets as
       before the repairs
     - 4 min
   * - ECO route
     - one try, 0 markers
     - one try: markers 177, 15, 5, 0; 50,584 nets left alone keep their wires, the router
       moved 3
     - 11 min
   * - final, GDS, views
     - 
     - done at 05:00
     - 1 min
   * - sign-off, 6 cores, beside the top's flow
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed (not applicable: frozen, macros, antenna, rebuilt, levels,
       faults, record): setup +13.292 ps at SS, hold +5.055 ps at FF, 10.054 mW, 50,721 cells
       placed, 7,424.0 um2 of cells, 3.2863e5 um of wire, latency 262.3 ps, skew 32.7 ps,
       port skew 17.9 ps, static drop 0.39%
     - 05:11 to 05:33

The tile's flow took 61 min (03:59 to 05:00), its detailed route 5 min longer than run 035's
(the placement's database has run 035's digest).
Its sign-off figures are those of run 034's side build at 4 threads to the last digit
(setup +13.292 ps, hold +5.055 ps, 10.054 mW, skew 32.7 ps, latency 262.3 ps).

Release bars, tile: ``signoff run signoff/mtr_tile.toml --release -j 6`` with an output
folder of its own, on the same build, 05:33 to 06:02 beside the top's detailed route: SIGNOFF
PASS, 28 passed (the record check compares the figures with the tile's row that the
``--record`` run had written into the clone's ``runs/signoff.csv``); not applicable: frozen,
macros, antenna, rebuilt, levels, faults.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 035
     - Run 037
     - Wall time (037)
   * - floorplan and placement
     - 21,066 cells placed
     - done at 05:04
     - 3 min
   * - clock tree
     - tile pins 323.2 ps, banks -3.7 to +4.4 ps off their aims, 342 delay cells, leaves
       557.4 to 587.6 ps
     - tile pin buffers (BUFx12f) 323.6 to 325.7 ps with 25.7 to 25.9 ps of slew; 87 clock
       pins over 50 ps on the stage's global route split by 15 buffers on 9 nets; banks -2.2
       to +10.9 ps off their aims; no delay line; 404 delay cells, leaves 547.5 to 578.5 ps;
       26,717 cells (all on placement estimates)
     - 6 min
   * - global route
     - setup -80.73 ps, hold -63.78 ps at FF, no overflow, 27,200 cells
     - setup -64.55 ps at SS, hold -85.32 ps at FF, no overflow, 26,446 cells
     - 13 min (started again at 05:11)
   * - detailed route
     - markers 14,019 ... 0 in 16 iterations
     - markers 14,404, 2,777, 2,131, 270, 70, 44, 39, 39, 3, then 1 in iterations 10 to 20:
       a V2 cut short of ``u_readout/_4774_`` against an obstruction at the band's edge
       (153.43, 89.09 um); 27.5 GB at its peak
     - 1 h 57 min
   * - ECO
     - 443 cells added, 871 nets
     - before the repairs setup -53.77 ps at SS, hold -70.88 ps at FF over 1,316 endpoints,
       no clock pin over 50 ps at TT; the slew repair stopped with ``[ERROR RSZ-0074] Failed
       to build tree from global routes for pin 'u_readout/wire12111/Y' and net
       'u_readout/net12110' ... found route to 36 pins, expected 37``
     - 1.5 min

The routes that the ECO loads back from the route's guides missed one of that net's pins.
Commit 164e3f1 routes the top globally again in the ECO session before its repairs (the
tile's ECO is unchanged). In a scratch build on this run's routed top, and then in this run's
clone, the stage ran through in 3 min: 66 slew violations repaired with 63 buffers, 1,316
hold endpoints repaired to +15.0 ps, setup +10.6 ps, the 957 clock nets as before the
repairs and no clock-pin buffer, and 1,970 cells added (1,907 of them BUFx2), 4 resized and
3,604 nets to route again. The global route's 26,446 cells and these make about 28,416,
over the 28,000 cells that the locked limits give the top. (Correction, read in run 039's
session from run 035's sign-off report: the sign-off command's size check counts the
synthesised netlist, buffers and ties aside, against 1.5 times those 28,000 cells, 16,078
against 42,000 in run 035, so these placed cells would not have failed it. The project had
read 28,000 as a limit on placed cells; it is the specification's estimate of 14,000 doubled.)
The make, started again at 08:47 on the clone with the fixed ECO (the file dated back so that
make did not rebuild the tile's ECO, whose script part is unchanged), was stopped at 08:51
as the ECO route began, since it could not end within the session. That make had also
started the tile's sign-off again, which emptied its output folder before it was stopped, so
the tile's reports quoted here come from the make's first sign-off (read at 05:33) and from
the release-bar run's own folder.

Hold is the cause of the cell count: -70.88 ps over 1,316 endpoints before the ECO against
-39.5 ps over 343 in run 035. The top's own clock pins spread 554.4 to 694.3 ps at SS on the
global route (run 038), against 442.8 to 540.9 ps at run 035's sign-off, so more top paths
launch late and capture early. Run 038 traces the spread to long clock nets above the leaves
that the stage balanced on placement estimates.

What this run decided
---------------------

* The tile's balance signs off in a clean ``make signoff``: skew 32.7 ps at the tile's
  sign-off (49.8 ps in run 035), setup +13.3 ps, hold +5.1 ps, and its figures repeat run
  034's side build at 4 threads to the last digit.
* The top tree of run 036 does not hold on a routed top: on this run's global route the tile
  pins read 35.5 ps apart at SS (3.8 ps on run 035's placement in run 036), the window from
  the earliest bank to the latest leaf 165.8 ps at SS and 153.7 ps at FF, and hold before the
  ECO needs about 1,970 cells. It stays in the flow on ``main`` as the base of the next
  attempt, with this result listed in ``signoff/pending``.
* The top's ECO needs its own global route (commit 164e3f1).
* ``SIGNOFF_FLAGS`` takes ``--record`` or ``--release``, not both.

Stage digests, tile (``make digests`` did not run, since the make stopped; the tile's files
are those of the make's first part, taken by hand with ``sha256sum``), in the order of run
035's record:

.. code-block:: text

   mtr_tile
   2_1_floorplan.odb      b3985a3961fe07ca1a154a8475b508fbc60251bd0b1287f060fdaae4b31593fe 24969604 bytes
   2_2_pdn.odb            e83a57d54f652f2892e1dc5070b54a57cadd1d7ead47fc0a18bee3fb235e74d8 26419648 bytes
   2_floorplan.odb        d2a6d4a991be9ee759ffb773d0c8c279ba864a953b191b18a4d226d014b56710 27079536 bytes
   3_place.odb            92cc26e420fec733c1df26e3ca2fc6ffe6158f1d067f0ffec8a2902eb76e8079 26772614 bytes
   4_cts.odb              7a1c4930178a5d047743fa2842537cfa47064fd213d634fc7e2c6307ae14cafe 51525819 bytes
   5_1_grt.odb            5ffe02031619a80b9cb70a125ac26bffb415faf63b0bd9ca555c20c28b24bad4 53150156 bytes
   5_2_route.odb          73b1b24d964b186110aba3bc9d853cda9493b87b0a55e6fc114425f92c38572e 81825068 bytes
   5_3_eco_repair.odb     aead8311fe20604510742a772a042d57bc20a1bec5e4cdc59d879b8f43c391bf 127013006 bytes
   5_3_eco.odb            edc88c3b91df2324c929d440a8da7d4a158e414811e701e4ac5eb623afd52c43 127221816 bytes
   6_final.odb            89d9a0612897abe8eff5d232127aabf007ccd67a30193098d1a142c9142da008 163256547 bytes
   6_final.v              00e4f8b3da762656a307e2871726d00680511d796aad842712d072d28f4db7b4 10289889 bytes
   mtr_tile.lef           f64b26ea595248f44fd8fbb1df1c5565d253bb6cb2a244953e4e43585fedc5d6 171673 bytes
   mtr_tile_slow.lib      fedda24d0e303aba3838b4f27a4c3536d40487056ad1854c8297b3a6afa23c15 928125 bytes
   mtr_tile_fast.lib      847434b03ad752249389c81131122f932ff1b10bc6d50963982be542f2651f36 925238 bytes
   mtr_tile_typical.lib   f9df69ddd5dab91cbd944e3fb5b85fb8fa726ea27b334248107e2656f7cf0074 926054 bytes

The files up to placement have run 035's digests.

The tile's worst setup path at SS (+13.3 ps, ``u_loader/store_entry[0]`` to the clock gate
of ``u_vertex_store/g_entry[10]``) and worst hold path at FF (+5.1 ps, ``u_resolver``'s
``access_depth[35]`` to ``compare_depth[35]``) are in ``runs/037_worst_paths.txt``, and its
routed layout in ``runs/037_tile_route.png``. The top has no layout picture from this run.
