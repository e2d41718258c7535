Diphda-MTR release notes
========================

Status
------

Release 1.0 has not been made. A release is one clean ``make signoff`` of one commit with
``signoff run --release`` at both levels, which needs every check of both levels to pass and
nothing open. The last clean run, run 025 on commit 6915e2b, signed off the tile and left the
top with two failing items, and two of the project's own checks fail. These notes describe
that state: what the repository delivers now, what was run, and what stays open.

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

Run 025: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder,
at 8 threads (the tile's sign-off at 6 cores), every stage reading the files of commit
6915e2b (run 025's record says how the clone came to that commit). Sign-off 1.6d.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile, RTL to GDS and views
     - 0 router markers; ECO route in two tries
   * - tile sign-off
     - SIGNOFF PASS: setup +8.7 ps at SS, hold +5.0 ps at FF, static drop 0.25%, 9.75 mW
   * - top, RTL to GDS and views
     - 1 router marker; ECO route in one try
   * - top sign-off
     - SIGNOFF FAIL on routing (1 marker) and clocks (one clock pin at 66.7 ps against
       60 ps); slack (setup +5.4 ps, hold +5.7 ps), static drop (1.07% and 1.04%), drc, lvs,
       power (297.75 mW), bench, gate simulation, equivalence, coverage, mutants and the rest
       pass
   * - own checks
     - scan shift, four-state, flat timing, channels, utilization, SLVT and the added static
       drop (1.30% and 1.29% against 2%) pass; clock tree (skew 127.0 ps against 100 ps, three
       hops at the ends of the band) and pins (bank-port wires up to 22.3 um off their pins)
       fail

``make handoff`` gathers each level's views from that build (the README, section Hand-off
views).

What stays open
---------------

Each item stands in ``signoff/pending`` with its figure.

* Top router marker: one M3 spacing marker at bank ``g_tile[3].g_bank[3]``'s south edge. A
  via keep-out along the banks' south and north edges is in the flow since 90c7a98, not yet
  routed.
* Top clock pin slew: 66.7 ps at TT against 60 ps at one readout skid flop. The ECO buffers
  every clock pin over 50 ps at the top since dd7b064, not yet routed.
* Clock skew across the hierarchy: 127.0 ps at SS and 105.4 ps at FF against 100 ps, and the
  hops from the west end to tile 0, tile 3 to the east turn and the east turn to tile 4,
  16.4 to 25.2 ps apart at FF against 15 ps.
* Bank-port pin alignment: bank-port wires run along the band edges, up to 22.3 um from their
  pins, after four recorded attempts.
* Mutant survivors at the top: 26 of 30 caught and 17 of 20 in control, both above their bars.
  Of the four survivors of the full draw, two (the chain master's ``nothing_out`` and the ring
  bridge's ``in_flight_zero``) and the three of the control draw are argued in run 017's
  record; the other two (a reciprocal ``limit_mask`` bit in a tile and a reset constant in
  the east turn's ``chain_out_frame_end``) have not been examined.
