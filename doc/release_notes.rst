Diphda-MTR release notes
========================

Status
------

No release has been made since 1.0. The design changed after it: the cluster buffers read
the whole items ahead of a cluster that the sender has paused inside, the top's constraints
derate the hold checks of the typical-only SRAM views, setup's issue queue reopens in time for
a tile to walk one quad a cycle whatever the mix of triangle sizes, and the fast timing views
give each output's earliest clock to output. Run 047 lays out that design (run 046's
clean build of commit 445ccda through the top's detailed route, then the top's ECO, ECO route
and final stages of commit d63b2fc): the sign-off command passes both levels and every own
check passes, flat timing included, with every neighbour hop within 11.2 ps at FF. That
layout did not come from one ``make signoff`` of a clean checkout, which the requirements ask
for, and no release has been made of it. Release 1.1's plan (clock structure and band; design
review, rows T1 to T10) was not released: its runs 037 and 039 did not pass the top (their
records).

Release 1.0 is commit 1820585. It was built and judged by run 026, one ``make signoff`` in a
clean clone with an empty build folder, and the sign-off command passed both levels with
``--release`` on that build. The sign-off command's bars are met at both levels. Three of
the project's own checks fail: skew across the hierarchy with three neighbour hops, the
bank-port wires' alignment, and one item of flat timing. The design is therefore not signed
off, since sign-off asks for the project's own checks to pass as well. Its open items are
listed below; ``signoff/pending`` lists those of ``main``, and holds none in run 047.

What is delivered
-----------------

Everything below is in the repository or is built from it by ``make``. Nothing is delivered
as a file that the repository does not build.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification, interface (ports, registers, rates), integration notes and the design
       review table
     - ``doc/``
   * - RTL of both levels, one module a file, with the models of the 64x64 depth bank and the
       256x128 cluster-buffer SRAM
     - ``rtl/``, ``rtl/macros/``
   * - Bit-exact reference model, its self-test and the generator of the bench's cases
     - ``model/``, ``tests/cases/``
   * - Self-checking bench of the top (the tile is tested where it stands), the scan shift
       bench and the four-state bench
     - ``tb/``
   * - Constraints of both levels in the functional and shift modes
     - ``constraints/``
   * - Flow of both levels from RTL to GDS and views, the ECO stage included
     - ``flow/``, ``Makefile``
   * - Sign-off configurations of both levels and the locked limits
     - ``signoff/``
   * - Run records, the run table, the layout pictures and excerpts of the final reports
     - ``runs/``
   * - Hand-off views of each level: GDS, LEF, Liberty at SS, FF and TT (one corner a
       session), both netlists, the sign-off's SPEF at each corner and one SDC a mode and
       corner
     - built by ``make handoff`` into ``build/handoff/`` after ``make signoff`` (the README,
       section Hand-off views)

What was run
------------

Run 026: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder,
at 8 threads (the tile's sign-off at 6 cores). Every flow stage read the files of commit
aa4eeb7, and both sign-off runs those of 1820585, which adds only records, the bench's
geometry case and the pending list (the run's record gives the times). Then
``signoff run --release`` on the same build at each level, each with its own output folder.
Sign-off 1.6d. The machine was of the project's kind (15 cores, 47 GB; its processor was not
recorded). The tile took 66 min from RTL to views (23:08 to 00:14), the top 2 h 24 min
(00:14 to 02:38) and the top's sign-off 35 min, about 4 h 5 min in all.

Run 032 repeated release 1.0's flow files (commit 3022d32) on another machine of that kind,
an AMD EPYC of family 25, at the same thread counts, and gave every recorded figure again,
stage by stage, with both levels at SIGNOFF PASS (its record). A third machine's build of
the same files parted from them after the tile's placement, so a rebuild elsewhere gives
figures near these and usually, but not always, equal (the README, section Build times and
repeatability).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile, RTL to GDS and views
     - 0 router markers; ECO route in two tries; views byte-identical to run 025's
   * - tile sign-off, and again with ``--release``
     - SIGNOFF PASS both times: setup +8.7 ps at SS, hold +5.0 ps at FF, static drop 0.25%,
       9.75 mW
   * - top, RTL to GDS and views
     - 0 router markers; ECO route in one try
   * - top sign-off, and again with ``--release``
     - SIGNOFF PASS both times: setup +6.6 ps at SS, hold +8.2 ps at FF, clock pin slew at
       most 50.8 ps at TT, port skew at most 24.8 ps, static drop 1.07% and 1.04%, drc, lvs,
       power 297.81 mW, bench, gate simulation, equivalence, coverage, mutants (27 of 30,
       17 of 20 in control)
   * - own checks
     - scan shift, four-state, channels, utilization, SLVT and the added static drop (1.30%
       and 1.29% against 2%) pass; clock tree (skew 129.8 ps at SS, three hops at FF), pins
       (bank-port wires up to 22.3 um off their pins) and flat timing (20 cluster-stream
       inputs at up to -7.6 ps at SS) fail
   * - hand-off views
     - ``make handoff-tile`` and ``make handoff-top`` on the run's build, 16 files a level

What stays open
---------------

The first two items stood in ``signoff/pending`` with their figures at the release; both close
in run 047's layout of ``main``. The third was the project's check, not the design, and is
closed after the release (run 029).

* Clock skew across the hierarchy: 129.8 ps at SS against 100 ps (98.1 ps at FF passes), and
  the hops from tile 1 to tile 2 (+24.1 ps), tile 3 to the east turn (-33.2 ps) and the east
  turn to tile 4 (+34.3 ps) at FF against 15 ps. The east half of the tile tree lags because
  global routing takes its trunk round the readout's wiring, which the placement estimates
  that balance the tree do not see (run 027's record). Attempts are recorded in runs 018 and
  027.
* Bank-port pin alignment: bank-port wires run along the band edges, up to 22.3 um from their
  pins, after four recorded attempts (runs 018 and 020).
* Flat timing: 20 cluster-stream inputs miss setup by up to 7.6 ps in the flat session at SS,
  which counts the port delays from the mean clock arrival of every register, the tiles'
  included (491.1 ps), where sign-off counts from the top's own registers (478.8 ps) and
  passes the same paths at +6.6 ps. Every channel hop and bank group closes. After the
  release, commit f54910b gives the check's sessions the hand-off constraints, which count
  from the top's own reference register, and the check passes on run 026's layout (run 029).
* Mutants: the top's three survivors in each draw and the tile's one in control survive the
  bench. Each is argued in the records of runs 017 and 028 as showing at no port or only in
  cycle timing that the specification leaves free.
* The tile is about 1.9 times its planned cell count, and the top places 27,867 cells of its
  own against the 28,000 of the locked limits (sign-off's size check counts the synthesised
  netlist against 1.5 times that figure, and passes).
* Power and static drop at the banks and cluster buffers rest on their Liberty views and the
  limits' estimates, and their timing views are typical only, so paths through them are
  estimates.
