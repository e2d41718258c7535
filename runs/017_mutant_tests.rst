Better tests for the mutant survivors
=====================================

Run 014's sign-off left eight mutant survivors at the top and four in the tile. We ran the
function checks again on commit 9f3b5e3 to see them, gave each one a test where a test written
from the specification can tell it apart, and ran the checks once more. The RTL is unchanged.
Both runs were::

   signoff run signoff/mtr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
   signoff run signoff/mtr_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT

with ``OUT`` the folders named in the table below, each a scratch folder outside the build.
The tool draws the mutants from each expression's own text with its default seed, so with the
RTL unchanged both runs drew the same mutants. At the tile level a mutant is applied to the
tile module, so all eight tiles carry it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before (``top0``, ``tile0``)
     - After (``top1``, ``tile1``)
   * - top
     - all
     - 27 of 30
     - 27 of 30
   * - top
     - control
     - 15 of 20
     - 17 of 20
   * - tile
     - all
     - 29 of 30
     - 30 of 30
   * - tile
     - control
     - 17 of 20
     - 19 of 20

Bench, coverage and mutants pass at both levels in both runs. Coverage is unchanged: 100.0% of
lines at both levels, and 99.5% of branches at the top and 99.2% in the tile.

New tests
---------

Two additions to the case generator, both checked against the model like every other case:

* Far depths (geometry case). The quad evaluator limits a depth whose integer part is
  0xFFFFFF or more. A new frame puts, in every tile, 24 flat rectangles of one quad each at
  0xFFFFFF with one bit cleared, bit 0 to 23, so each bit of that compare meets its limit in
  all four banks, and a sloped triangle whose pixels round up past 0xFFFFFF.
* Exact cluster span (hazards, geometry, malformed, small clusters and stalls cases, the
  last also run by the core reset test). A last frame sends each tile one cluster of 48
  triangles: one over all 64 quads of its bin, 46 that the decoder drops (a back-reference
  beyond the vertex count) and one of a single quad. The Diphda-MTR specification (sections
  Decoder, and Quad walker and evaluator) says that the decoder issues one triangle a cycle and
  that a dropped triangle costs only its issue cycle, and the dropped ones pass the busy
  walker, so the span is 47.
  The bench sends this frame only after every earlier frame has been read out and the banks
  handed back, so no tile waits for a grant, and then requires ``CLUSTER_CYCLES`` to read a span
  of exactly 47. Before, the bench held the span only to its lower bound.

Each kill was checked by applying the mutant by hand to a copy of the RTL and running the bench
on it, and again by the sign-off run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen by the new test
   * - top 93
     - ``span_next[15]`` of tile 6's ring node stuck at 1
     - tile 6 span 32815 against 47
   * - top 104
     - setup's ``frame_end_5`` stuck at 0 in ``triangle_valid_next`` of tile 1, so a dropped
       triangle behind a busy walker counts as valid and ``issue_ready`` falls
     - tile 1 span 80 against 47
   * - tile 2
     - bit 12 of the integer part inverted in the far-depth compare of bank 2
     - bank 2 pixel at 0xFFEFFF read out as cleared, in all eight bins
   * - tile 99
     - ``span_next[3]`` stuck at 1
     - span 95 against 47
   * - tile 104
     - ``queue_count_next == 1`` stuck at 0 in ``issue_ready``, one issue in two cycles
     - span 92 against 47

By hand we also set the whole far-depth compare to 0 in every bank: the geometry run then reads
depth 0 where the rounded-up pixels should stay cleared.

Survivors that no port shows
----------------------------

* Top 9, the chain master's ``nothing_out`` stuck at 0 in the write of ``sent_second`` (line
  201). The mutant also writes ``sent_second`` when a cluster goes to a tile with nothing out.
  ``sent_second`` is read only when a cluster retires while a second is out, and a second can
  be out only after a send with one out and no retire, which writes it in both designs. A
  retire never comes with nothing out, because the credits count exactly the retires that the
  tiles send and reset with them. The extra value is never read.
* Top 16, the ring bridge's ``in_flight_zero`` stuck at 1 in ``ring_drained`` (line 66). The
  mutant acknowledges a ring reset while requests are still in the internal ring. The core
  side stays halted, and drops every returning response, until it sees ``ring_request`` fall.
  A request returns 19 ``clk`` cycles after it left (the bridge's two flops, two a tile and the
  east turn). Before ``ring_request`` can fall, the acknowledgement crosses two ``ring_clk`` flops,
  the ring side enters reset and stays there two ``ring_clk`` cycles, and the fall crosses two
  ``clk`` flops back, at least 40 ns. At the specified clocks (1.0 ns and 10 ns) every
  response in flight therefore returns while the core side is halted, in both designs, and
  both clear the core pointers before the halt ends. Only a much slower core clock would show
  the mutant.
* Top 22, the east turn's ``chain_out_frame_end`` reset to 1 (line 39). Tile 4 takes the reset
  value once, on the edge where both leave reset, but with ``chain_out_valid`` at 0. A tile takes
  a beat only with its valid set (specification, section Chain), and the chain tail reads only
  the retire fields, so the flag passes tiles 4 to 7 unread.
* Top 108, the read enable of tile 4's bank 2 held high while the readout owns it (bank band
  line 34). The bank then reads every cycle at the readout's address. The readout registers a
  column's data on the edge after its own read of that column, the same edge on which the next
  extra read starts, so it takes the word of its own read, and it takes tile 4's data only for
  bin 4. The tile reads the bank only while it owns it, when the mux takes the tile's enable.
  No output uses the extra reads. The tool sets such RAM reads aside, but on the top its
  analysis left this one a survivor.

Survivors that only cycle timing shows
--------------------------------------

These change when things happen, never what the unit computes, and the specification leaves
that timing free, so a test written from it cannot tell them apart. They stay as survivors.

* Top 94, the ingest's ``body_write`` stuck at 1 in ``writing`` (line 143). A pair swap that
  falls inside the body of a dropped cluster waits up to 11 cycles for its end. Nothing is
  written during a dropped body, so the pairs hold the same clusters and the chain sends the
  same beats, later. The specification's swap rule ("ingest is between clusters") holds in
  both, and ``clu_ready`` "may be low for any number of cycles".
* Top 101, the chain master's ``cluster_fits_any`` stuck at 0 (line 99). Every cluster waits
  for the exact credit compare and leaves one cycle later. Credit, order and beats are
  unchanged. The specification says when the chain master may send a cluster, not how soon
  it must.
* Tile 109, the ring node's gap counter reset to 2 (line 165). It adds 2 to the gap field of
  ``CLUSTER_CYCLES`` after a tile's first cluster since reset and to no other reading. The
  interface document defines the gap from the cluster before, and gives no value when there is
  none. Even with a rule, both ends of that count lie inside the tile.

A cycle rule for the chain master and the swap, and a value for the first gap, would be needed
in the specification before these can be tested.

Bench time
----------

The new frames add about 10,000 ``clk`` cycles to the twelve runs (217,076 before and 227,086
after). The tool's ``rtl_simulation_s``, the simulation time of all twelve runs, went from
9.2 s to 11.4 s at the top and from 9.8 s to 11.6 s at the tile level, which runs the same
bench, and the bench check with its build from 91 and 85 s to 94 and 96 s. Run one after
another on the shared machine, the twelve runs took 10.0 s before and 11.1 s after. Both are
well inside the 40 s that the sign-off tool allows the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles before
     - After
   * - stalls, seed 1
     - 38,698
     - 40,438
   * - stalls, seed 2
     - 37,628
     - 40,118
   * - core reset
     - 36,148
     - 37,458
   * - hazards
     - 5,908
     - 6,598
   * - geometry
     - 6,318
     - 8,758
   * - malformed
     - 7,038
     - 7,708
   * - small clusters
     - 12,248
     - 12,918

The other five runs are unchanged.

Not run
-------

Gate-level simulation of the new bench on the final netlists was not run, since no netlist was
built for this change. The next ``make signoff`` runs it.
