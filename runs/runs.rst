Runs
====

Every run that decided something, at SS with 5% OCV and 30 ps setup uncertainty, with ideal
clocks before the clock tree. Hold is at FF. Figures before sign-off come from the flow's
own estimates or extraction, and sign-off figures from the sign-off command's report. Cells
are the placed standard cells without taps or fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 76,333 cells
     - 001_tile_trial_synthesis.rst
   * - 002
     - tile
     - placement
     - +17.8
     - 0
     - not run
     - not run
     - not run
     - 50,434 cells, 157.7 x 78.8 um
     - 002_tile_first_placement.rst
   * - 003
     - tile
     - placement
     - +29.5
     - 0
     - not run
     - not run
     - not run
     - 46,162 cells, 158.3 x 79.1 um
     - 003_tile_stallable_setup.rst
   * - 004
     - top
     - placement
     - +55.1
     - 0
     - not run
     - not run
     - not run
     - 20,238 cells and 44 macros, 716.3 x 204.4 um
     - 004_top_placement.rst
   * - 005
     - tile
     - clock tree
     - +10.3
     - 0
     - +7.9
     - not run
     - not run
     - 49,937 cells, 2,223 hold buffers
     - 005_tile_clock_tree.rst
   * - 006
     - top
     - clock tree
     - -34.9
     - not read
     - -24.1
     - not run
     - not run
     - 26,456 cells, 1,926 hold buffers
     - 006_top_clock_plan.rst
   * - 007
     - tile
     - GDS and views
     - +22.6 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0, deck clean
     - 49,945 cells, 61.7% of the core
     - 007_tile_route.rst, 009_first_signoff.rst
   * - 008
     - top
     - GDS and views
     - -61.3 (sign-off)
     - -173.6
     - -56.6 (sign-off)
     - 0
     - 11 router markers, deck clean
     - 26,452 cells and 44 macros
     - 008_top_route.rst, 009_first_signoff.rst
   * - 010
     - tile
     - GDS and views
     - +8.6 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0, deck clean
     - 50,099 cells at global route
     - 010_tile_rebuild.rst
   * - 011
     - tile
     - GDS and views
     - +3.8 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0, deck clean
     - 50,845 cells at global route
     - 011_tile_slew.rst, 013_signoff.rst
   * - 012
     - top
     - GDS and views
     - -4.0 (sign-off)
     - -7.9
     - -15.8 (sign-off)
     - 0
     - 4 router markers, deck clean
     - 26,404 cells at global route and 44 macros
     - 012_top_rebuild.rst, 013_signoff.rst
   * - 014
     - tile
     - GDS and views, from a clean checkout
     - +3.8 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0, deck clean
     - 50,845 cells at global route
     - 014_clean_signoff.rst
   * - 014
     - top
     - GDS and views, from a clean checkout
     - -71.4 (sign-off)
     - -126.4
     - -26.8 (sign-off)
     - 0
     - 5 router markers, deck clean
     - 26,119 cells at global route and 44 macros
     - 014_clean_signoff.rst
   * - 015
     - top
     - ECO, GDS and views
     - +24.7 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 3 router markers, deck clean; ring_clk open
     - 26,065 placed cells and 44 macros
     - 015_top_eco.rst
   * - 016
     - top
     - ECO stage alone, on a copy of run 014's routed top
     - +19.0 (ECO extraction)
     - 0
     - +4.3 (ECO extraction)
     - 0
     - 3 router markers; ring_clk still open
     - 112 cells added to run 014's
     - 015_top_eco.rst
   * - 017
     - top and tile
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - 017_mutant_tests.rst
   * - 018
     - top
     - trial builds to global route on run 014's tile views
     - +2.9 (global route)
     - 0
     - -12.7 (global route)
     - 0
     - not routed
     - hand-built clock trunks on M5 and M6
     - 018_clock_tree.rst
   * - 019
     - tile
     - rebuilt with the ECO stage, GDS, views and sign-off
     - +20.5 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - SIGNOFF PASS
     - 50,437 cells at global route, 7,400.6 um2
     - 019_rebuild.rst
   * - 019
     - top
     - rebuilt from its power grid; routed; ECO stopped (GRT-0232)
     - +2.6 (ECO's extraction, before repair)
     - 0
     - -12.9 (ECO's extraction, before repair)
     - 0
     - 0 router markers before the ECO
     - 25,956 cells at the ECO's legalization
     - 019_rebuild.rst
   * - 020
     - top
     - placement and global route without a clock tree, four ways to keep bank-port wires out of the band channels
     - +13.5 (placement, lanes by pair)
     - 0
     -
     - none with the lanes by pair and the corridor; 2,040 with the corridor alone
     - not routed
     - bank-port guides over 10 um along the channels: 381, 57 and 1
     - 020_bank_ports.rst
   * - 022
     - top
     - RTL bench, ``+test=half_ready``, seeds 1 to 3
     -
     -
     -
     -
     -
     - 4.32 to 4.56 cycles a beat at 50% ``vis_ready``
     - interface, section Visibility stream
   * - 021
     - tile
     - clean clone, ECO in its own session, GDS, views and sign-off
     - +8.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - SIGNOFF PASS
     - 50,936 placed cells, 62.5%
     - 021_signoff_run.rst
   * - 021
     - top
     - clean clone, through global route into detailed routing (stopped)
     - +8.1 (global route)
     - 0
     - -33.4 (global route)
     - 0
     - 22 router markers after 7 iterations when the session ended
     - 27,027 cells at global route
     - 021_signoff_run.rst
   * - 023
     - tile
     - clean clone of 031de41, ``make signoff``: GDS, views and sign-off
     - +8.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - SIGNOFF PASS; every output equal to run 021's
     - 50,936 placed cells, 62.5%
     - 023_clean_run.rst
   * - 023
     - top
     - the same run: detailed route, ECO repairs, ECO route (third try running at the session's end)
     - +6.6 (global route), +4.8 (ECO extraction)
     - 0
     - -55.8 (global route), -25.3 (ECO extraction)
     - 0
     - 4 router markers, M4 end-of-line keep-outs at bank pins
     - 26,933 cells at global route, 226 added by the ECO
     - 023_clean_run.rst
   * - 023
     - top
     - the same run after the session: ECO route (third try 0 markers), final, views,
       sign-off without drc; drc alone afterwards
     - -0.3 (sign-off, an ingest skid input)
     - -0.3
     - -4.8 (sign-off, FF, two readout skid scan links)
     - 0
     - 0 router markers; drc passes; VSS drop 1.76% (limit 1.5%)
     - about 27,159 cells
     - 023_clean_run.rst
   * - 024
     - top
     - run 023's tile, commit efe3d37 then 5b59adf: synthesis to ECO route (both tries
       stopped on DRT-1231)
     - +5.1 (global route), -20.0 (ECO extraction), +10.1 (after repairs)
     - 0
     - -25.2 (global route), -24.7 (ECO extraction), +15.0 (after repairs)
     - 0
     - 1 marker after the detailed route (M3 spacing at a bank edge)
     - 27,260 cells at global route, 659 added by the ECO (about 27,919 of 28,000)
     - 024_top_closure_run.rst
   * - 025
     - tile
     - ``make signoff`` in a clean clone (commit 6915e2b for every stage): to sign-off
     - +8.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS
     - 50,936 cells
     - 025_clean_run.rst
   * - 025
     - top
     - the same run: ECO route in one try, final, views, sign-off, own checks
     - +5.4 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 1 router marker (M3 spacing at bank ``g_tile[3].g_bank[3]``); drc passes; static drop
       1.07% (limit 1.5%); SIGNOFF FAIL on routing and one clock pin's slew (66.7 ps, limit
       60)
     - 27,875 cells
     - 025_clean_run.rst
   * - 026
     - tile
     - ``make signoff`` in a clean clone (flow files of aa4eeb7), 8 threads: GDS, views,
       sign-off, and sign-off again with ``--release``
     - +8.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; SIGNOFF PASS, also with ``--release``
     - 50,936 cells
     - 026_clean_run.rst
   * - 026
     - top
     - the same run: detailed route, ECO route in one try, final, views, sign-off, sign-off
       with ``--release``, own checks
     - +6.6 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; static drop 1.07% (limit 1.5%); SIGNOFF PASS, also
       with ``--release``; own checks clock_tree, pins and flat_timing fail
     - 27,867 cells
     - 026_clean_run.rst
   * - 027
     - top
     - clock tree and global route of run 025's placement, 4 threads, with the tile's half
       buffers halfway down (trial, not committed)
     - -4.2 (global route)
     - -4.2
     - -43.2 (global route)
     - 0
     - not run
     - 26,978 cells
     - 027_clock_tree_study.rst
   * - 028
     - top and tile
     - RTL bench, coverage and mutants with the gradient-limit frame
     -
     -
     -
     -
     -
     -
     - 028_mutant_survivors.rst
   * - 029
     - both levels, flat
     - own flat-timing check at f54910b on run 026's sign-off netlists and SPEF, with the
       hand-off constraints of each mode and corner
     - +6.6 (flat, SS)
     - 0
     - +4.7 (flat, FF)
     -
     -
     -
     - 029_flat_timing_reference.rst
   * - 030
     - top
     - clock tree and global route of run 026's placement, ten trials of the tree (not
       committed), 3 to 8 threads
     - -32.6 to +6.4 (global route)
     -
     - -72.6 to -22.8 (global route)
     - 0
     - not run
     - 26,780 to 27,359 cells
     - 030_clock_tree_trials.rst
   * - 031
     - tile
     - ``make signoff`` in a clean clone of f54910b, 8 threads: GDS, views, sign-off
     - +8.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; SIGNOFF PASS; layout and views as run 026
     - 50,936 cells
     - 031_clean_run.rst
   * - 031
     - top
     - the same run: detailed route, ECO route in one try, final, views, sign-off, own checks
     - +6.6 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; static drop 1.07% (limit 1.5%); SIGNOFF PASS;
       layout as run 026; own checks clock_tree and pins fail, flat_timing passes
     - 27,867 cells
     - 031_clean_run.rst
   * - 032
     - tile
     - ``make signoff`` in a clean clone of 3022d32 on another machine, 8 threads: GDS, views,
       sign-off
     - +8.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; SIGNOFF PASS; every recorded figure as run 031
     - 50,936 cells
     - 032_clean_run.rst
   * - 032
     - top
     - the same run: detailed route, ECO route in one try, final, views, sign-off, own checks
     - +6.6 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; SIGNOFF PASS; every recorded figure as run 031;
       own checks clock_tree and pins fail
     - 27,867 cells
     - 032_clean_run.rst
   * - 033
     - top
     - band floorplan trials at global route with the clock tree, 4 threads, on tile views from
       a clock-tree database; trial E kept
     - -31.3 (E, global route)
     - -31.3
     - -32.0 (E, global route)
     - 0 (E); 155 with no rows over the banks
     - not run
     - 27,403 cells (E)
     - 033_band_floorplan.rst
   * - 034
     - tile
     - clock tree and global route of run 032's tile placement, 3 threads, five trials of a
       balance across the clock gates; trial 1 then with the band's tile pins at 8 threads
       (setup -69.2 ps at global route, which was the stage's slew repair, not the balance),
       reverted; then six trials of a balance limited by the slack between groups on run 035's
       placement, the last in the flow (24.7 ps of spread at SS, setup +5.22 ps with the
       global-route stage's last setup pass)
     - -19.4 (trial 1, global route)
     - -45.6
     - +5.1 (trial 1, global route)
     - 0
     - not run
     - 50,962 cells (trial 1)
     - 034_tile_clock_balance.rst
   * - 035
     - tile
     - ``make signoff`` in a clean clone of 4550b4a (band floorplan, release 1.0's trees), 8
       threads: GDS, views, sign-off
     - +6.6 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; SIGNOFF PASS
     - 50,943 cells
     - 035_band_run.rst
   * - 035
     - top
     - the same run: detailed route, ECO route in one try, final, views, sign-off, own checks
     - +9.7 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; drc and lvs pass; SIGNOFF PASS; own check pins passes (every wire on
       its pin's track), clock_tree fails (138.7 ps at SS)
     - 27,599 cells
     - 035_band_run.rst
   * - 036
     - top
     - clock tree and global route of run 035's placement, 3 and 4 threads: tile pin buffers,
       clock-pin slew split before the balance, pad buffers at their sinks (H, in the flow)
     - -28.6 (H, global route)
     - -28.6
     - -58.1 at FF (H, before the ECO)
     - 0
     - not run
     - 27,428 cells (H)
     - 036_top_tree_trials.rst
   * - 037
     - tile
     - ``make signoff`` in a clean clone of 39a8808 (release 1.1's trees), 8 threads, as the
       release run: GDS, views, sign-off, then the release bars on the same build
     - +13.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS with and without the release bars; skew 32.7 ps
     - 50,721 cells
     - 037_release_run.rst
   * - 037
     - top
     - the same run: clock tree, global route, detailed route; the ECO stopped on RSZ-0074,
       and with the fix (164e3f1) added 1,970 cells; stopped before its route
     - -64.55 (global route)
     - not read
     - -70.88 at FF (before the ECO, 1,316 endpoints)
     - 0
     - 1 router marker after 20 iterations; not signed off
     - about 28,416 cells after the ECO (limit 28,000)
     - 037_release_run.rst
   * - 038
     - top
     - run 037's global route read at SS and FF, 2 threads; one global-route trial at 4
       threads with the clock layers' rule on every clock net above the leaves
     - -95.77 (trial, global route)
     - not read
     - not read
     - 0
     - not run
     - 26,845 cells (trial)
     - 038_clock_layers_study.rst
   * - 039
     - tile
     - ``make signoff`` in a clean clone of 8b4cf51 (the flow of 164e3f1), 8 threads: GDS,
       views, sign-off, then the release bars on the same build; byte for byte run 037's tile
     - +13.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS with and without the release bars
     - 50,721 cells
     - 039_release_run.rst
   * - 039
     - top
     - the same run: as run 037 to the ECO (1,970 cells), ECO route in three tries, GDS,
       views, sign-off and own checks
     - -5.4 (sign-off)
     - -5.4
     - +8.3 at FF (sign-off)
     - 0
     - 1 router marker (V2 at the band's edge); SIGNOFF FAIL on slack, clocks (port skew
       73.6 ps) and routing
     - 28,372 cells placed
     - 039_release_run.rst
   * - 040
     - top
     - the trunk's clock-layer rule on the 12 clock nets above the leaves that span 60 um or
       more, on run 039's tree: a trial on its clock-tree database, then in the clock-tree
       stage itself; global route and the clock figures at SS and FF
     - -36.86 (trial, global route)
     - not read
     - -52.03 at FF (trial, global route)
     - 0
     - not run
     - 26,678 cells (trial)
     - 040_long_clock_nets.rst
   * - 041
     - top
     - one BUFx4 ahead of the west half of the tile tree on run 040's clock-tree database;
       global route and the clock figures at SS and FF
     - -49.57 (global route)
     - not read
     - -71.44 at FF (global route)
     - 0
     - not run
     - 26,627 cells
     - 041_half_delay_trial.rst
   * - 042
     - tile
     - ``make signoff`` of 34fdb84 (the cluster-buffer mend and the SRAM hold derate) in a
       clean clone, on an AMD EPYC machine: the tile's netlist and views as run 037
     - +13.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS
     - 50,721 cells
     - 042_mended_run.rst
   * - 042
     - top
     - the same run: global route, detailed route, ECO (second start with bfc2c65's clock-sink
       guard), ECO route in two tries, GDS, views and sign-off
     - -2.66 (sign-off)
     - -5.5
     - +6.8 at FF (sign-off)
     - 0
     - 0 router markers; SIGNOFF FAIL on electrical (two slew pins at 368.7 ps) and on a
       pending row under which nothing failed (routing); open: slack (setup), clocks (port
       skew 60.2 ps)
     - 27,361 cells at global route
     - 042_mended_run.rst
   * - 043
     - tile
     - run 042's tile, not rebuilt: its ECO with the new ECO stage writes run 042's database
       byte for byte; sign-off again
     - +13.3 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS
     - 50,721 cells
     - 043_eco_run.rst
   * - 043
     - top
     - on run 042's detailed route: ECO of f110075 (one clock delay cell stepped, 36 hold
       buffers), ECO route in two tries, GDS, views and two sign-off runs
     - +6.2 (sign-off)
     - 0
     - +6.7 at FF (sign-off)
     - 0
     - 0 router markers; first sign-off failed only on ten pending rows with nothing under
       them; second (rows out): SIGNOFF PASS, 29 passed
     - 28,352 cells
     - 043_eco_run.rst
   * - 044
     - tile
     - ``make tile-final tile-views`` of 23b11dc (setup's issue queue mended) from synthesis,
       then sign-off
     - +5.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 27 passed
     - 51,840 cells
     - 044_quad_rate_run.rst
   * - 044
     - top
     - run 043's routed top (the ECO on the new tile's views writes run 043's database byte
       for byte); final stage of 2d931e2 swaps the tiles to the new abstract; two sign-off runs
     - +6.2 (sign-off)
     - 0
     - +6.7 at FF (sign-off)
     - 0
     - 0 router markers; first sign-off stopped on the macros check (the tile abstract of
       the routed top); second, on the refreshed database: SIGNOFF PASS, 29 passed
     - 28,352 cells
     - 044_quad_rate_run.rst
   * - 045
     - tile
     - run 044's tile unchanged; its channel clocks at FF written (156.3 and 153.9 ps), then
       sign-off again
     - +5.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 27 passed
     - 51,840 cells
     - 045_hop_balance_run.rst
   * - 045
     - top
     - run 043's routed top through the ECO of d20de12 (end registers balanced against the
       tile views: six delay cells) and the final stage of c3a059b (seven input buffers to LVT)
     - +4.0 (sign-off)
     - 0
     - +6.7 at FF (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 29 passed; every hop within 15 ps at FF; flat timing
       misses hold at FF at two channels (-2.6 and -0.9 ps)
     - 28,933 cells
     - 045_hop_balance_run.rst
   * - 046
     - tile
     - clean build of 445ccda from synthesis (``make signoff``, 8 threads), then sign-off
     - +5.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 28 passed; every figure equal to run 044's
     - 51,840 cells
     - 046_clean_run.rst
   * - 046
     - top
     - clean build of 445ccda to the detailed route (one marker left at tile 0's edge), then
       the ECO, ECO route (tile-edge obstructions) and final stages of 57b65f7
     - +16.9 (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 29 passed; every hop within 11.2 ps at FF; flat timing
       misses hold at FF at two channels (-5.5 and -2.2 ps)
     - 28,293 cells
     - 046_clean_run.rst
   * - 047
     - tile
     - run 046's tile (its ECO and final stages run again with byte-identical databases), its
       fast view from d63b2fc (earliest clock to output), then sign-off
     - +5.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 27 passed; every figure equal to run 044's
     - 51,840 cells
     - 047_fast_view_run.rst
   * - 047
     - top
     - run 046's top to the detailed route, then the ECO (248 hold buffers on the mended tile
       view), ECO route and final stages of d63b2fc
     - +19.8 (sign-off)
     - 0
     - +8.3 at FF (sign-off)
     - 0
     - 0 router markers; SIGNOFF PASS, 29 passed; every hop within 11.2 ps at FF; flat timing
       passes (channels into the top's end registers +14.8 and +12.5 ps at FF)
     - 28,784 cells
     - 047_fast_view_run.rst
