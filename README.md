# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![routed top level: eight tiles, the bank band between the rows with the readout, the cluster buffers at the west end and the clock entering from the south](runs/top_route.png)

**Both levels pass the sign-off command, and every own check passes.** Run 047 is the layout
of `main` (run 047's record): run 046's build, a clean build of commit 445ccda by `make
signoff` at the Makefile's thread counts on a 15-core AMD EPYC of family 25, model 1, up to the
top's detailed route, then the top's ECO, ECO route and final stages of commit d63b2fc, whose
tile fast view gives each output's earliest clock to output. The tile is run 046's; its ECO
and final stages, run again on the way, wrote the same databases byte for byte.
- `mtr_tile`: SIGNOFF PASS, 27 passed (run 047, with `--record`): setup +5.9 ps at SS, hold
  +5.2 ps at FF, 10.33 mW, each figure equal to run 044's.
- `mtr_top`: SIGNOFF PASS, 29 passed (run 047): setup +19.8 ps at SS, hold +8.3 ps at FF, port
  skew 30.1 ps at SS, 25.1 ps at TT and 28.3 ps at FF (limit 50), clock pin slew at most
  59.0 ps at TT (limit 60), worst slew 297.5 ps (limit 320), no router marker, drc and lvs,
  static drop 1.04% and 1.14%, 302.47 mW.
- Own checks (run 047): flat timing passes in both modes at SS and FF (the channels into the
  top's end registers +14.8 and +12.5 ps at FF), and scan shift, four-state, pins, channels,
  utilization, SLVT, the added static drop (1.40% and 1.43% over both levels) and the clock
  tree (skew 95.3 ps at SS, insertion 529.9 ps, every neighbour hop within 11.2 ps at FF) pass.
  `signoff/pending` holds no row.
- The requirements call the design signed off when one `make signoff` from a clean checkout
  gives this. Run 047 went on from run 046's build at the top's ECO, and a clean build of
  d63b2fc would lay out its top's clock tree stage on the mended view too, so that run is
  still to be made.

Release 1.0 is commit 1820585 (run 026), of the design before the cluster-buffer mend, the
issue queue mend and the SRAM hold derate of the RTL freeze table below and
`constraints/mtr_top.sdc`. Release 1.1 was
not made. No release has been made of `main`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup +5.9 ps at sign-off | 047 (equal to run 044's) |
| Hold, tile | 8 ps uncertainty, at FF | +5.2 ps at sign-off | 047 (equal to run 044's) |
| Core clock, top | as above | setup +19.8 ps at SS at sign-off, from the cluster buffer's `fill_pair` to the chain master's `reads_left[1]`, 27,676 timed endpoints | 047 |
| Hold, top | as above | +8.3 ps at FF at sign-off (the SRAM hold checks derated by 1.10) | 047 |
| Neighbour and bank timing, flat | closes at SS and FF | closes in both modes at SS and FF: func at SS setup +10.1 ps at a tile 1 vertex-store clock gate's enable, hold +15.6 ps; func at FF hold +5.2 ps inside tile 3, the channels into the top's end registers +14.8 ps (tile 7 to the ring master) and +12.5 ps (tile 3 to the east turn), every other channel at least 46.2 ps and the 64 bank port groups at least 16.5 ps; shift at FF hold +2.3 ps at the ingest skid's `spare_data[166]`, the end channels as in func | own check on 047 |
| Neighbours within 15 ps at FF | tiles, west end and east turn | all 10 hops within 11.2 ps: the chain and ring masters to tile 0 -0.4 ps, tile 7 back to them +0.3 ps, tile 3 to the east turn +1.4 ps, the east turn to tile 4 +0.8 ps, tile 1 to tile 2 +11.2 ps the largest | own check on 047 |
| Insertion delay | at most 595 ps, tile flops included | 529.9 ps at SS, flat over both levels | own check on 047 |
| Skew | at most 100 ps across the hierarchy | 95.3 ps at SS and 81.9 ps at FF, flat, from bank SRAM `g_tile[7].g_bank[0]` (434.6 ps) to the readout columns' `g_column[0].data[42]` (529.9 ps); `ring_clk` 15.9 ps | own check on 047 |
| Bank clocks ahead of the tile flops that feed them | design review R10 | every bank at least 19.7 ps ahead at SS, 28.5 ps at FF | own check on 047 |
| Tile cells | about 25,000 planned, 50,000 limit | 47,241 at synthesis, 51,840 placed at sign-off | 047 |
| Top cells of its own | about 14,000 planned; the locked limits give 28,000, which sign-off's size check takes as planned, with 1.5 times that for the synthesised netlist | 16,130 synthesised (buffers and ties aside, sign-off's count), 28,784 placed at sign-off | 047 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 57.99% at floorplan, 58.15% placed, 62.94% routed | own check on 047 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 014 |
| Top outline | | 716.26 x 204.41 um | 014 |
| Channels | at most 10 um, no cells | 5.88 um between tiles, 1.332 and 1.080 um to the band, empty | own check on 047 |
| Chain, ring and bank pins aligned | within one track | every chain, ring and bank-port pin pair and its wire at 0.000 um in every channel | own check on 047 |
| SLVT share | at most 25% | tile 19.27%, top 0% of the final cells | own check on 047 |
| Routing layers | tile M1-M6, top M1-M7 | routed within them (sign-off routing check) | 047 |
| DRC and LVS | the kit's deck | drc and lvs pass at both levels; no router marker at either level | 047 |
| Static IR drop | 0.5% tile, 1.5% top, 2% together | tile 0.36% (VDD) and 0.29% (VSS), top 1.04% and 1.14%, together 1.40% and 1.43% | 047 |
| Power | | tile 10.33 mW on the workload at TT (clock 5.07, registers 3.25, logic 2.01), over a workload run of 28,178 cycles (29,518 in run 043, with the issue queue before its mend); top 302.47 mW with each tile's own figure and the banks and SRAMs at their Liberty and the limits' estimates | 047 (tile: equal to run 044's) |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 48: tile 1, whose walker still holds setup on the cluster before in three of the last cluster's first four issue cycles; the other tiles 47 | bench workload, run 047's sign-off |
| Bench | bit-exact against the model | every run passes on the RTL and on both levels' final netlists (sign-off bench and gatesim), the pauses and quad rate cases included | 047 |
| Coverage | 90% lines and branches | top 100.0% and 99.5%, tile 100.0% and 99.2% | sign-off coverage check, 047 |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 18 of 20; tile 30 of 30 and 19 of 20 | sign-off mutants check, 047 |
| Scan shift | every chain | every chain of both levels shifts as recorded: the tile's 4, the top's 4 core chains and its ring chain | own check on 047 |

## Closed and open

Figures come from run 047 (the layout of `main`: run 046's clean build of commit 445ccda
through the top's detailed route, then the top's ECO, ECO route and final stages of commit
d63b2fc), with earlier runs named where a figure is theirs.

Closed:
- SIGNOFF PASS at both levels on the layout of `main` (run 047). Tile: setup +5.9 ps at SS,
  hold +5.2 ps at FF, static drop 0.36% and 0.29%, 10.33 mW. Top: setup +19.8 ps at SS, hold
  +8.3 ps at FF with the SRAM hold checks derated, no router marker, every clock pin's slew at
  most 59.0 ps at TT, port skew at most 30.1 ps, worst slew 297.5 ps, static drop 1.04% and
  1.14% (1.40% and 1.43% over both levels against 2%), drc, lvs, power 302.47 mW, bench with
  the pauses and quad rate cases, gate simulation, equivalence, coverage and mutants. Run 046
  passed both levels on the top before the mended view, run 045 on a top taken from an
  earlier build, run 044 with the top before its end registers were balanced, and run 043 on
  the design before the issue queue mend; earlier passes, of the design before the
  cluster-buffer mend: release 1.0 (run 026, also with `--release`), and runs 031, 032 and
  035.
- The issue queue mend: setup's issue queue reopens as soon as it has room for the items that
  the decoder has admitted and not yet delivered, so a tile walks one quad a cycle whatever
  the mix of triangle sizes. The bench's quad rate case (four arrangements of one cluster
  against their one-quad twins, and two pairs of frames that wait back to back) failed on the
  RTL before the mend (29 cycles against 24 expected, for example) and gives exactly the
  extra quads after it, at RTL and on both levels' final netlists; the workload run takes
  28,178 cycles against 29,518 before (run 044's record).
- The cluster-buffer mend: an accepted frame end or whole cluster no longer waits for the
  beats of a cluster that the sender has paused inside. The bench's pauses case failed on the
  RTL before the mend and passes after it, at RTL and on both levels' final netlists (run 042's
  record; run 044's sign-off).
- The SRAM hold derate: the typical-only SRAM views take 1.10 on their hold checks as on their
  setup checks. On run 043's layout at FF the banks' library hold time reads 55.0 ps with it and
  50.0 ps without it, and the ECO repaired what that showed (run 043's record).
- Flat timing over both levels' netlists and parasitics passes in both modes at SS and FF
  (run 047): every channel and all 64 bank port groups close, the channels into the top's end
  registers at +14.8 ps (tile 7 to the ring master) and +12.5 ps (tile 3 to the east turn) at
  FF, where run 046 read -5.5 and -2.2 ps. The tile's fast view now gives each output's
  earliest clock to output, without the tile's global early derate, which the top applies
  (commit d63b2fc). Before, the view gave the latest arrival, and the top's ECO and sign-off
  read hold on these paths 21 to 22 ps better than flat timing did; with the mended view, 3 to
  5 ps better (run 047's record).
- Pins and channels: every chain, ring and bank-port wire of every channel lies on its pin's
  track, 0.000 um off, with no cell in a channel (run 047; run 033 for the band floorplan).
- The clock tree over both levels (run 047): every neighbour hop within 11.2 ps at FF, the
  chain and ring masters to tile 0 -0.4 ps and tile 7 back to them +0.3 ps, the east turn's
  hops +1.4 and +0.8 ps (run 044, before the end registers were balanced: +41.0, -36.5, -13.5
  and +15.8 ps); insertion delay 529.9 ps against 595 ps, skew 95.3 ps at SS and 81.9 ps at FF
  against 100 ps, and every bank ahead of the tile registers that feed it by at least 19.7 ps.
- The ECO stage runs at both levels, its route in a session of its own. At the top it routes
  globally again before its repairs. On the extracted wires it steps a clock delay cell before
  port registers to a faster master of the same or a smaller footprint where those registers
  came out late (run 043: one cell, port skew from 60.2 to 40.2 ps). The setup repair leaves
  the cells on clock nets alone, and the nets that the hold and setup repairs change are
  repaired for slew again with 25% of margin. A pin that the router finds without an access
  point has its net routed again in the next try, up to five, then the whole level is routed
  again on its guides. The stage fails if a net that its repairs left alone loses its wire, or
  if its repairs change a clock net.
- The top's ECO route keeps wires off the M3 tracks beside each tile's west and east edges
  from which a via to M2 or M4 would come within minimum spacing of the tile's obstruction: it
  obstructs them for the route, routes again each net with an M3 wire or via there, and takes
  the obstructions away before writing (commit 57b65f7). In run 046 the route stage left one
  such marker, at tile 0's south-west corner; the ECO route routed that net and three others
  again and ended with no marker, as it did in run 047, and sign-off's routing check passes.
- The top's ECO balances its end registers against the tile views that the top holds, ahead of
  its repairs: the tile writes, at FF, the mean clock arrival behind its clk pin of its west
  capture and east launch registers, and while a hop with top registers at one end is over
  10 ps, the clock gate with most of the early group's registers gets a delay cell at its clock
  pin, only while every port register stays within 47 ps of the registers' mean at SS and FF;
  the ingest skid's two gates, whose input registers clock earliest, take a BUFx2 each when
  they fall over 40 ps ahead of that mean at SS. Runs 046 and 047: three HB2xp67 cells, the
  four hops from +18.1, -15.8, +18.2 and -20.8 ps to +3.1, -0.8, +3.1 and -3.6 ps on the ECO's
  own reading, no cell at the ingest skid (run 045, on an earlier routed top: six cells).
- The final stage mends the last setup misses by flavour: cells of the worst path at SS take
  the next faster flavour of the same cell, which moves no wire, while the hold slack at FF
  through them stays at 8 ps or more (run 045: seven input buffers of the ingest skid to LVT,
  setup from -0.1 to +4.0 ps at sign-off; runs 046 and 047: none). It restores
  every wire from a copy after its extraction.
- The top's final stage takes the tile's LEF as it is now: where a tile laid out again changes
  only its obstructions or its power pins' shapes, the routed top keeps its wires and every
  tile instance swaps to the new abstract; a different outline or signal pin stops the stage
  (seen to stop on a LEF with one signal pin moved; run 044's record).
- Scan: every chain of both levels shifts as recorded, and no control output is unknown
  after reset at gate level (run 047).
- Flat timing's sessions take the hand-off constraints of their mode and corner, which count
  the port delays from the top's own reference register as sign-off does (run 029).
- The carry-save compressor is written once, as a package function, and the scan swap script
  once for both levels.
- CI runs its streams side by side at pinned thread counts (about 12 min on a clean clone).
- Rebuilds: runs 026 and 031 on one machine were byte-identical, and run 032 on a second
  machine of the project's kind repeated every recorded figure. Runs 037, 039 and 042 gave the
  tile's synthesis netlist, final netlist and views with the same digests on two machine
  kinds. `make signoff` writes stage digests for
  comparing builds, and `make restamp` lets a kept build folder go on in a new checkout
  (section Build times and repeatability).
- `make signoff` runs the tile's sign-off beside the top's flow and the layout checks beside
  the top's sign-off, and `SIGNOFF_FLAGS` passes `--record` or `--release` to both runs.
- `make handoff` gathered both levels' views from run 026's build (section Hand-off views).
- The readout's rate under backpressure is measured: about 4.4 cycles a beat at 50% random
  `vis_ready` as a typical figure (the bench's `+test=half_ready`, seeds 1 to 8), and about 6
  for a sink whose ready follows `vis_valid`. The interface states both.
- Mutant survivors at the top (three in the full draw, two in control) and the tile's one (in
  control) are argued in the records of runs 017 and 028 as showing at no port or only in
  cycle timing that the specification leaves free.
- Specification, interface, integration notes, release notes and the design review table
  (`doc/`); full RTL of both levels, the reference model and the self-checking bench.

Open. Nothing stands in `signoff/pending`:
- No `make signoff` of `main` has run from a clean checkout to its end, which the requirements
  ask for, and no release of `main` has been made. Run 046 built both levels from an empty
  build folder, but its make was stopped in the top's ECO route once the route stage's marker
  had been traced and went on from the top's ECO with commit 57b65f7's ECO route; run 047 went
  on from that build at the top's ECO with commit d63b2fc's views. A clean build of d63b2fc
  also reads the mended view in the top's clock tree stage, whose timing repair then differs
  from this layout's: on run 046's placement that stage inserted 5,250 hold buffers against
  4,745, and its global route read setup -7.7 ps at SS against +5.3 ps, with no overflow (run
  047's record); such a top has not been routed in detail.
- The ECO routes stop on a pin without an access point on nets that their repairs leave alone:
  the tile's stopped once in runs 044, 046 and 047 (`u_ring_node/gap_count[10]`'s SE pin, one
  try of 6 to 7 min); the top's stopped on `u_ring_master/u_request_fifo/g_entry[1].word[28]`'s
  D pin in runs 042 to 044, whose net `flow/top/eco_pins.txt` now routes again from the first
  try, and the top's ECO routes of runs 046 and 047 ended in one try. The cause is not traced.
- The route stage can still end with a marker of the kind the ECO route now clears (run 046's
  top: one); a level is clean only after its ECO route.
- Release 1.1's plan also asks for what is not built: the balance on global routes, a trunk
  routed before the signal route and kept, and a 30 ps bank lead (25 ps in the flow). The end
  groups are aimed at their neighbour tiles' port registers only in the ECO, on the routed
  top, not in the clock-tree stage. The readout's gated trees are still
  balanced on placement estimates; the ECO's delay cell step mends only the cells before port
  registers.
- Margins are thin: the top's clock pin slew, 59.0 ps at TT against 60 at
  `u_readout/g_column[3].data[75]` (run 045: 49.2 ps); the tile's setup +5.9 ps, on the
  loader's path into a vertex store clock gate (+13.3 ps in runs 042 and 043); hold +5.2 ps at
  the tile's sign-off and +8.3 ps at the top's, both at FF. The top's setup is +19.8 ps and its
  port skew 30.1 ps at SS against 50 (run 047). Flat timing's channels into the top's end
  registers close by +14.8 and +12.5 ps at FF, and its shift session at FF by +2.3 ps, at the
  ingest skid's `spare_data[166]` (run 047).
- The timing views: the fast view's clock-to-output is the earliest arrival, so setup at FF
  through it reads the outputs early (setup binds at SS, and flat timing reads FF setup on the
  tiles' netlists: +157.7 ps in run 047). The slow view's arcs carry the tile's own late
  derate, which the top applies again, so setup through it reads up to about 5% of a
  clock-to-output late; that side is pessimistic and is left so. Through the mended fast view
  the top still reads hold on the two end channels 3 to 5 ps better than flat timing (the clk
  pin's capacitance lumped in the view, and its ideal slew in the view's session); the ECO's
  15 ps hold margin covers it (run 047's record).
- The tile is about 1.9 times its planned cell count, set by the setup and reciprocal
  multipliers. The top places 28,784 cells in run 047 (248 hold buffers in its ECO on the
  mended view; 28,293 cells and 85 buffers in run 046) against the 28,000 of the locked limits;
  sign-off's size check counts the synthesised netlist (16,130 against 42,000) and passes.

## RTL freeze

The RTL was frozen at commit 2764a43. After freeze an RTL change needs a reason from a report,
a review or a failing test. These have been made since, each for the report line given:

| Change | Report that called for it |
|---|---|
| The tile's `bank_rdata` carries only the 24-bit depth of each bank word (96 bits, not 224) | sign-off structure check of the tile: 128 unread inputs, the triangle-ID half of each bank word |
| Each reset controller forces its request once its pin has been low for 64 core or 8 ring cycles, and the specification asks for a 200 ns power-up reset | four-state simulation: the handshake flops of both reset controllers unknown after reset at gate level |
| The reciprocal's seed tables are read ahead of the stage-1 register (`r0_1`, `r0_triple_1`, `high_product_1`) rather than behind it | sign-off rtl check of the tile: 99 registers unmatched; synthesis had moved the register through the table read |
| The chain master's credit arrays and the readout's index pipelines are packed arrays | sign-off rtl check of the top: 1,255 registers and 84 macro inputs unmatched; synthesis had turned the unpacked arrays into memories, widened them and named the flops by word |
| The readout's lane k takes the two banks of pair k (bank k of the north tile, bank 3 - k of the south tile), and the output buffer puts a south tile's lanes back in bank order; `vis_data` is unchanged | the top's pin check: bank-port wires up to 137 um along the band channels (run 014), traced to read data nets whose lane multiplexer stood three quarters of a column from one of its banks (run 020) |
| The compressor of the setup, reciprocal and walker multipliers is one package function | duplicate-code listing: the same 14-row compressor written three times (equivalent unit by unit in yosys) |
| While the sender pauses inside a cluster, the chain master reads the whole items ahead of that cluster from the filling pair; ingest writes first, and waits while the chain master is inside an item there | a failing test: an accepted frame end or whole cluster waited for the remaining beats of the cluster behind it, because the pairs swapped only between clusters |
| Setup's issue queue reopens as soon as, less the item that leaves it in the next cycle, it has room for the items that the decoder admitted in the last two cycles and one more; the decoder tells setup in which cycles it admits an item | a failing test: a tile idled two cycles each time the queue reopened after the walker had held setup, so a mix of triangle sizes cost more than one cycle a quad |

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `mtr_tile` | 158.280 um | 79.128 um | 12,524 um2 |
| `mtr_top` | 716.256 um | 204.408 um | 146,409 um2 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, release notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds our SRAM models |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of this machine kind: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout and Python 3.11. No other package is needed, and `.ci/run` stops if a
tool is missing.

## Use

    make check          # the CI test: model self-checks, sign-off function checks with coverage and
                        # mutants, both levels to placement with their floorplan checks, early checks
    make tile-final     # the tile through clock tree, routing and GDS (build/mtr_tile/6_final.gds)
    make tile-views     # the tile's LEF and Liberty at slow, fast and typical, one corner a session
    make top-final      # the top to GDS, on the routed tile's views
    make signoff        # both levels to GDS and views, the sign-off command at both levels, our own checks
    make handoff        # the hand-off views of both levels in build/handoff (handoff-tile, handoff-top)
    make digests        # each level's stage digests in build/mtr_<level>/digests.txt (make signoff ends with it)
    make restamp        # dates every file by its last commit, so that make goes on with a kept build folder

## Build times and repeatability

`make signoff` pins its thread counts: 8 for each level's flow, 6 for the tile's sign-off
(beside the top's flow) and 8 for the top's sign-off (beside the layout checks). Two runs on
machines of the project's kind (15 cores, 47 GB), each with studies at 3 and 4 threads beside
it:

| Part | Run 032 (AMD EPYC, family 25, AVX2) | Run 035 (Intel Xeon at 2.6 GHz, family 6 model 106, AVX-512) | Run 037 (the machine of run 035) | Run 039 (the same machine) |
|---|---|---|---|---|
| tile, RTL to GDS and views | 63 min (detailed route 22 min, ECO in two tries 26 min) | 46 min (detailed route 21 min, ECO in one try 13 min) | 61 min (detailed route 26 min, ECO in one try 15 min) | 48 min, byte for byte run 037's tile |
| tile sign-off, 6 cores | 25 min, beside the top's flow | 15 min | 22 min, beside the top's flow | 14 min, beside the top's flow |
| top, RTL to GDS and views | 2 h 52 min (detailed route 1 h 47 min, ECO route 44 min; peak 13.9 GB) | 2 h 47 min (detailed route 1 h 40 min, ECO route 48 min; peak 20.5 GB) | not made: clock tree 6 min, global route 13 min, detailed route 1 h 57 min (peak 27.5 GB); ECO stopped | 3 h 46 min (detailed route 2 h 4 min, peak 26.9 GB; ECO route 82 min in three tries) |
| top sign-off, 8 cores, then the own checks | 65 min | about 70 min | not run | 32 min, then the own checks (flat timing to 14:47) |
| whole run | 5 h (17:12 to 22:12) | about 4 h 40 min (22:58 to 03:40) | stopped at 07:33 in the top's ECO, 3 h 34 min after its start | 5 h 22 min (09:25 to 14:47) |

Run 037 gave run 035's tile databases byte for byte up to placement, on the same machine,
and its tile sign-off figures equal, to the last digit, those of run 034's side build of the
same tile flow at 4 threads (run 037's record).

The runs 032 and 035 built different flow files (run 035 has the band floorplan), so they are not
compared figure by figure. Runs 026 and 031, on one machine, gave byte-identical databases,
netlists and views. Run 032, on another machine of the same kind, repeated every figure that
their records give at each stage: synthesis (46,928 tile cells), the tile's placement
(+23.77 ps), its ECO (71 cells, 144 nets, the same DRT-1231 pin in the first try), the tile's
sign-off figures to the last digit, the top's clock-tree lines, the top router's markers at
each of its 11 iterations, the top's ECO (651 cells, 83 resized, 1,637 nets) and the top's
sign-off figures. A build of the same flow files on a third machine of this kind differed from
the tile's ECO on (89 cells added, setup +5.92 ps at tile sign-off, a top route ending with 3
markers after about 5 h), although its synthesis and placement matched. So a rebuild
elsewhere is expected to repeat these figures, but it can part from them after placement,
with figures near the README's rather than equal. `make signoff` ends by writing each level's
stage digests (`build/mtr_<level>/digests.txt`, `make digests`), so that two builds can be
compared stage by stage. The synthesis netlist's digest leaves out its src attributes, which
carry the path of the checkout; run 032's record gives that digest with them, so it matches
only a build in a checkout at the same path.

Run 035 fits in one session of eight hours on either machine. On a slower host the run can be
split at the level boundary: `make tile-final tile-views` in one session, then, on the kept
build folder, `make restamp` (which dates every file by its last commit, so make does not
start again from synthesis) and `make signoff` in the next, which rebuilds only what changed
and runs both sign-offs. The record of such a run says what each session built.

## Hand-off views

`make handoff` builds the tile, then the top on the routed tile's views, and gathers each
level's files in `build/handoff/mtr_<level>/`. Everything except the SDC files is a copy of
a file that the flow or the sign-off run writes in `build/`.

| File | Contents | From |
|---|---|---|
| `mtr_<level>.gds` | layout with the cells' GDS merged | `6_final.gds` of `make <level>-final` |
| `mtr_<level>.lef` | abstract with the signal pins, the supply pins on the top layer of the level's grid (M6 in the tile, M9 at the top) and an obstruction on every layer in use | `mtr_<level>.lef` of `make <level>-views` |
| `mtr_<level>_{slow,fast,typical}.lib` | timing model at SS, FF and TT, one corner a session; the fast one's clock-to-output tables give each output's earliest arrival without the macro's global early derate (integration notes, section Port budgets of the top) | the same files of `make <level>-views` |
| `mtr_<level>.v` | final netlist without taps and fillers | `6_final.v` of `make <level>-final` |
| `mtr_<level>_pg.v` | final netlist with taps, fillers and supply pins | `6_final_pg.v` of `make <level>-final` |
| `mtr_<level>_{slow,fast,typical}.spef` | parasitics of the routed design at SS (maximum RC), FF (minimum RC) and TT | the sign-off run's own extraction, `build/signoff/mtr_<level>/parasitics/{SS,FF,TT}.spef` of `make signoff` |
| `mtr_<level>_<mode>_<corner>.sdc` | constraints of mode `func` or `shift` at one corner, port delays written against the clock edge | `flow/common/handoff_sdc.tcl` on `6_final.odb` and the corner's SPEF above |

The parasitics are the ones that sign-off judged, so `make handoff` needs `make signoff` to
have run in the same build folder.

The constraints in `constraints/` give every port delay against the register clock pin
nearest the mean clock arrival, which the sign-off tool's SDC helper picks from the loaded
layout. `write_sdc` keeps that pin as `-reference_pin`, so the handed-off SDC instead adds
the pin's clock arrival at its corner to each input delay and takes it off each output
delay. The arrival differs between corners, hence one file per mode and corner. The mode
is set as in sign-off, with the clocks propagated. On the tile's routed database of run 019,
the script run by hand for the functional mode added 263.5 ps late and 226.4 ps early at
SS, and 163.8 ps and 141.3 ps at FF. Timed with each of its six files in OpenROAD, every
port of the tile had the same setup and hold slack as with `constraints/mtr_tile.sdc`, to
within 0.002 ps. `make handoff-tile` and `make handoff-top` ran on run 026's build and
gathered 16 files a level. For the top's functional mode at SS the script added the reference
register's clock arrival, 511.5 ps late and 446.0 ps early, to the `clk` ports' delays, and
175.6 and 151.2 ps to the `ring_clk` ports' (the logs of that run). The top's files were not
timed against `constraints/mtr_top.sdc` in OpenROAD as the tile's were, but the own flat-timing
check times both levels' netlists against the top's functional and shift files at SS and FF
(`make signoff` makes the four first); on run 026's layout its worst input path, `clu_data[218]`
at SS, read +6.6 ps, as in sign-off (run 029). The sign-off extraction uses one
set of RC rules for SS and FF, so the top's three SPEF files come from the same rules.

## Checks of our own

The sign-off command does not measure these targets, so the project checks them itself. Each
target prints `PASS` or `FAIL` lines and a last `RESULT` line, and has a `-bad` twin that runs
it on a deliberately broken copy and succeeds only if the check fails.

| Target | Checks | Pass rule |
|---|---|---|
| `check-scan-shift` | every scan chain of both levels, shifted in Verilator on the final netlists | each chain delays a pattern by its recorded length and polarity |
| `check-four-state` | Icarus on the final netlists with no initial values, both resets, one cluster and one ring read | no control output unknown in a 700-cycle window after reset |
| `check-flat-timing` | both final netlists linked flat in OpenSTA with every copy's SPEF, both modes, SS and FF, on the hand-off constraints of each mode and corner | every slack at least 0, also per channel and per bank |
| `check-clock-tree` | clock arrivals at every register and SRAM clock pin across the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 15 ps at FF, banks ahead of the tile flops that feed them |
| `check-pins` | chain, ring and bank-port pins and wires across every channel | within one track |
| `check-channels` | channels between tiles and to the band | at most 10 um, no cell |
| `check-utilization` | the tile's cells and taps over its core | 58.0 +/- 0.5% at placement |
| `check-slvt` | SLVT cells at each level | at most 25% |
| `check-ir` | the sign-off command's static drop of the tile and of the top, added | at most 2% per rail |
