Flat timing: the port reference of the flat sessions
====================================================

Run 026's own flat-timing check failed one item, in the functional mode at SS::

   FAIL  SS/func design: setup -7.6 ps at u_ingest/u_skid/out_data[218]$_DFF_P_/D

Twenty cluster-stream inputs (``clu_data``) missed setup by up to 7.6 ps. Sign-off, on the same
layout, passed the same path at +6.582 ps. Every channel hop and bank group passed, and so did
the other three sessions.

Cause
-----

The top's SDC gives each port delay against ``[at_mean_arrival clk]``. That is the sign-off
tool's SDC helper, which picks the register nearest the mean clock arrival of the registers
that the timer sees. Sign-off and the hand-off views load the tiles as macros, so they see
only the top's own registers. There the reference is ``u_readout/g_column[2].data[65]``, with
a mean arrival of 478.8 ps at SS. The flat session loads both levels' netlists, so it sees
all 62,369 clock pins, the tiles' flops among them. Its reference was the tile 0 flop
``u_tile0/u_raster/u_reciprocal/r0[0]``, at 491.1 ps. Every input budget then counted 12.3 ps
later than in sign-off. On ``clu_data[218]`` the flat session read a clock network delay of
525.7 ps before the 650 ps input delay (probe on run 026's SS files, late arrival with the
derate).

The Diphda-MTR integration notes define the budgets against the macro's registers as
sign-off sees them (section Port budgets of the top), and the hand-off gives the integrator
that as plain constraints: ``mtr_top_<mode>_<corner>.sdc`` writes every port delay against
the clock edge, with the reference register's arrival at that corner added (Diphda-MTR,
section Hand-off views).

Fix
---

``flow/check/flat.mk`` (commit f54910b): each flat-timing session now reads the hand-off
constraints of its mode and corner (``func`` or ``shift``; ``slow`` for SS, ``fast`` for FF),
and ``check-flat-timing`` makes them first. The clock-tree check still reads
``constraints/mtr_top.sdc``, since it measures clock arrivals only. The old reference can
still be run as ``make check-flat-timing-own-reference``, outside sign-off.

The first try with the hand-off SDC failed at SS by -244.9 ps, inside tile 1's decoder. A
probe of that path showed 41.55 fF on a tile net that read 28.69 fF with the level's SDC.
``flat_timing_design.tcl`` reads the SPEF, then the SDC, then the SPEF again, so that the
parasitics that the SDC's arrival measurement reduced are read fresh, as in sign-off. The
hand-off SDC measures nothing. Read a second time with no timing in between, each net's
parasitics were added to the first reading. The script now times the design once before it
reads the SPEF again. With that change the probe gave the tile path +83.0 ps under both
SDCs, and ``clu_data[218]`` +6.58 ps, as in sign-off.

Results on run 026's layout
---------------------------

``make check-flat-timing`` at f54910b, with ``FLAT_HANDOFF``, ``FLAT_TOP_SIGNOFF`` and
``FLAT_TILE_SIGNOFF`` pointing at run 026's build, and its output in a
scratch folder outside the build. Design items (worst setup, worst hold):

.. list-table::
   :header-rows: 1

   * - Session
     - Run 026 (level's SDC)
     - Hand-off SDC
   * - func, SS
     - FAIL: setup -7.6 ps (``clu_data[218]``), hold +15.1 ps
     - PASS: setup +6.6 ps (``u_ingest/u_skid/out_data[218]``), hold +15.1 ps
   * - func, FF
     - PASS: setup +141.9 ps, hold +4.7 ps (``u_tile5/u_resolver/quad_ready``)
     - PASS: setup +154.3 ps (``u_ingest/u_skid/spare_data[246]``), hold +4.7 ps (the same)
   * - shift, SS
     - PASS: setup +336.7 ps, hold +15.1 ps
     - PASS: setup +336.7 ps, hold +15.1 ps (the same endpoints)
   * - shift, FF
     - PASS: setup +607.1 ps, hold +4.7 ps
     - PASS: setup +625.1 ps, hold +4.7 ps (the same endpoints)

In each session the 10 channel hops and 16 bank groups print the same lines as in run 026,
word for word: they are register-to-register paths, which no port delay touches. The
netlist, constraint, parasitic and session items pass too, and the check ends ``RESULT
PASS``. The FF setup and shift figures move because their worst paths start at input ports.
Hold does not move: its worst paths run from register to register.

Bad input
---------

``make check-flat-timing-bad`` copies the functional SS hand-off SDC with a 500 ps period. It
must fail the design item on setup. On run 026's files it did::

   FAIL  SS/func design: setup -493.4 ps at u_ingest/u_skid/out_data[218]$_DFF_P_/D

with 10 of its 31 items failing, and the target printed "flat timing fails on the cut
period, as it must". It failed in the same way before the second-reading fix, on the
inflated parasitics, so it does not show that fix; the tile path above does.

What this does not show
-----------------------

The margin on the cluster inputs is the same as in sign-off, +6.6 ps at SS, and the flat
session adds nothing to it. The clean run that follows this commit (run 031) runs the check in ``make signoff``,
where the hand-off constraints are made from that run's own layout.
