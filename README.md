# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![routed top level: eight tiles, the bank band between the rows with the readout, the cluster buffers at the west end and the clock entering from the south](runs/top_route.png)

**Not signed off.** Release 1.0 is commit 1820585, built and judged by run 026: `make signoff`
in a clean clone with an empty build folder, every flow stage reading the files of commit
aa4eeb7 (the commits between change only records, the bench's geometry case and the pending
list). The latest clean run, run 032, is `make signoff` of commit 3022d32 in a clean clone
with an empty build folder, on a machine other than that of runs 026 and 031. Its flow files
are those of run 026, and it repeated every figure of runs 026 and 031 that their records
give, stage by stage (section Build times and repeatability). The sign-off command gave
SIGNOFF PASS at both levels, `mtr_tile` and `mtr_top`. Of the project's own checks, two
fail and stand in `signoff/pending`: clock skew across the hierarchy (129.8 ps at SS against
100 ps, and three neighbour hops over 15 ps at FF) and the bank-port wires' alignment along
the band edges (up to 22.3 um off their pins). Figures below come from run 032 unless another
run is named (`runs/runs.rst`, `runs/032_clean_run.rst`).

Release 1.1 is in progress and aims to close both by redesign. Its plan (the specification, sections
Clock structure and Band) was reviewed on the requirements and the plan alone, and fixed
(`doc/design_review.rst`, rows T1 to T10). One part is in the flow since commit 31bceb0, judged at
global route only and not routed in detail or signed off, so the head of `main` has not been
through `make signoff`; a second was judged and taken out again:
- the band floorplan: channels to the band closed to M2, M4 and M6 and narrowed to 1.3 and
  1.1 um, 42 rows beside the banks, read data pins beside their banks; no bank-port net
  with a guide more than 10 um from its pin (57 before), no overflow (run 033);
- the tile's clock balance across its clock gates: register spread 28.9 ps at SS and 22.9 ps
  at FF on global routes of run 032's placement (53.4 and 39.1 before), with the tile's mean
  arrival 14 ps later (run 034). With the band's new tile pins the tile placed differently,
  and the balance took the spread from 62.1 to 21.4 ps in the clock-tree stage but left setup
  at -69.2 ps at global route (-16.6 ps in run 032), on the reciprocal's `product_pair_4`
  registers, whose clock it moved earlier. It was reverted (commit ec73c1b) until it keeps the
  clocks of setup-critical captures.
The top tree's part (tile pin buffers, a kept trunk route, aims at SS and FF, no ECO change to
a clock net) is not built yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup +8.7 ps at sign-off | 032 (as 021 to 031) |
| Hold, tile | 8 ps uncertainty, at FF | +5.0 ps at sign-off | 032 (as 021 to 031) |
| Core clock, top | as above | setup +6.6 ps at SS at sign-off (an ingest skid input, `clu_data[218]`), 27,636 endpoints | 032 |
| Hold, top | as above | +8.2 ps at FF, +15.1 ps at SS and +17.4 ps at TT at sign-off | 032 |
| Neighbour and bank timing, flat | closes at SS and FF | func and shift modes, SS and FF: every tile-to-tile hop, the west end and east turn hops, all 64 bank port groups and the whole design close; worst setup +6.6 ps at SS (`clu_data[218]`, as sign-off), worst hold +4.7 ps at FF (run 026 with the level's SDC: the whole-design item failed at -7.6 ps) | own check on 032; the same on 026's layout (run 029) |
| Neighbours within 15 ps at FF | tiles, west end and east turn | 7 of 10 hops within 15 ps; tile 1 to tile 2 +24.1 ps, tile 3 to the east turn -33.2 ps, east turn to tile 4 +34.3 ps | own check on 032 |
| Insertion delay | at most 595 ps, tile flops included | 538.3 ps at SS, flat over both levels | own check on 032 |
| Skew | at most 100 ps across the hierarchy | 129.8 ps at SS and 98.1 ps at FF, flat, from bank `g_tile[7].g_bank[2]` (408.5 ps) to a readout flop (538.3 ps); `ring_clk` 16.3 ps | own check on 032 |
| Bank clocks ahead of the tile flops that feed them | design review R10 | every bank at least 23.8 ps ahead at SS, 27.1 ps at FF | own check on 032 |
| Tile cells | about 25,000 planned, 50,000 limit | 46,928 at synthesis, 50,936 placed at sign-off | 032 |
| Top cells of its own | about 14,000 planned, 28,000 limit | 27,867 placed at sign-off (27,260 at global route, 651 added by the ECO) | 032 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 58.0% at floorplan, 57.95% placed, 62.48% routed | own check on 032 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 014 |
| Top outline | | 716.26 x 204.41 um | 014 |
| Channels | at most 10 um, no cells | 5.1 to 6.8 um, empty (the flow since 31bceb0: 1.1 and 1.3 um to the band, run 033, not routed) | own check on 032 |
| Chain, ring and bank pins aligned | within one track | chain and ring pins at 0 offset, one chain wire jogs 0.155 um; bank-port wires up to 22.3 um off their pins along the band edges | own check on 032 |
| SLVT share | at most 25% | tile 18.4%, top 0% of the final cells | own check on 032 |
| Routing layers | tile M1-M6, top M1-M7 | routed within them (sign-off routing check) | 032 |
| DRC and LVS | the kit's deck | drc and lvs pass at both levels (the top's deck on 303 of 1,512 windows); no router marker at either level | 032 |
| Static IR drop | 0.5% tile, 1.5% top, 2% together | tile 0.23% and 0.25%, top 1.07% (VDD) and 1.04% (VSS), together 1.30% and 1.29% | 032 |
| Power | | tile 9.75 mW on the workload at TT: clock 4.67, registers 3.21, logic 1.88 (026); top 297.81 mW with each tile at 9.753 mW and the banks and SRAMs at their Liberty and the limits' estimates (026); by group in run 025 (297.75 mW): macros 290.87, its own clock 4.49, registers 1.83, logic 0.56 | 026 to 032 (totals), 025 (by group) |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 47 | bench workload |
| Bench | bit-exact against the model | every run passes on the RTL and on both levels' final netlists (sign-off bench and gatesim) | 032 |
| Coverage | 90% lines and branches | top 100.0% and 99.5%, tile 100.0% and 99.2% | sign-off coverage check, 032 |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20; tile 30 of 30 and 19 of 20 | sign-off mutants check, 032 |
| Scan shift | every chain | every chain of both levels shifts as recorded: the tile's 4, the top's 4 core chains and its ring chain | own check on 032 |

## Closed and open

Figures come from run 032 (`make signoff` of commit 3022d32 in a clean clone with an empty
build folder, 8 threads), which repeats every figure of runs 026 and 031, with earlier runs
named where a figure is theirs.

Closed:
- SIGNOFF PASS at both levels from one clean run of one commit: run 032 (3022d32), as runs 026 and 031,
  which also passed with `--release` on its build (release 1.0). Tile: setup +8.7 ps at SS, hold +5.0 ps at FF, static drop 0.23% and 0.25%,
  9.75 mW. Top: setup +6.6 ps, hold +8.2 ps, no router marker, every clock pin's slew at most
  50.8 ps at TT, port skew at most 24.8 ps, static drop 1.07% and 1.04% (1.30% and 1.29% over
  both levels against 2%), drc, lvs, power 297.81 mW, bench, gate simulation, equivalence,
  coverage and mutants (run 032).
- The via keep-out along the macros' south and north edges removed the last router marker,
  and the ECO's clock-pin repair at 50 ps took every clock pin under the 60 ps limit (run 026).
- Insertion delay 538.3 ps against 595 ps, skew at FF 98.1 ps, and every bank ahead of the
  tile registers that feed it (run 032, as 026 and 031).
- The ECO stage runs at both levels, its route in a session of its own. A pin that the router
  finds without an access point has its net routed again in the next try, up to five, then the
  whole level is routed again on its guides. The top's ECO route took one try in runs 025, 026
  031 and 032, and the tile's two. The stage fails if a net that its repairs left alone loses its wire.
- Scan: every chain of both levels shifts as recorded, and no control output is unknown
  after reset at gate level (run 032).
- Flat timing over both levels passes in both modes at SS and FF (run 031, and run 029 on run
  026's layout). Its sessions take the hand-off constraints of their mode and corner, which count the
  port delays from the top's own reference register as sign-off does; loaded flat, the
  level's SDC had picked a tile flop 12.3 ps later and failed 20 cluster-stream inputs at up
  to -7.6 ps (run 026). The cluster inputs keep sign-off's margin, +6.6 ps at SS.
- The carry-save compressor is written once, as a package function, and the scan swap script
  once for both levels.
- CI runs its streams side by side at pinned thread counts (about 16 min on a clean clone).
- A rebuild on a second machine of the project's kind repeated every recorded figure (run
  032), and `make signoff` now writes stage digests for comparing builds; `make restamp` lets a
  kept build folder go on in a new checkout, so the run can be split over two sessions.
- The plan for release 1.1 (clock structure and band) was reviewed on the requirements and the
  plan alone, and fixed for each of its ten findings (design review, rows T1 to T10).
- `make signoff` runs the tile's sign-off beside the top's flow and the layout checks beside
  the top's sign-off, and `SIGNOFF_FLAGS` passes `--record` or `--release` to both runs.
- `make handoff` gathered both levels' views from run 026's build (section Hand-off views).
- The readout's rate under backpressure is measured: 4.32 to 4.56 cycles a beat at 50% random
  `vis_ready` (the bench's `+test=half_ready`, run 022), and the interface states it.
- Mutant survivors at the top (three in each draw) and the tile's one (in control) are
  argued in the records of runs 017 and 028 as showing at no port or only in cycle timing
  that the specification leaves free; survivor 15 of run 025 is caught by the new
  gradient-limit frame (run 028).
- Specification, interface, integration notes, release notes and the design review table
  (`doc/`); full RTL of both levels, the reference model and the self-checking bench.

Open. The first two stand in `signoff/pending` with their figures, and because of them the
design is not signed off, since sign-off asks for the project's own checks to pass as well:
- Skew across the hierarchy is 129.8 ps at SS against 100 ps, from the earliest bank to the
  latest readout flop, and three hops at FF miss 15 ps: tile 1 to tile 2 (+24.1 ps), tile 3 to
  the east turn (-33.2 ps) and the east turn to tile 4 (+34.3 ps). Run 027's record traces the
  late east half to a global-route detour of its trunk that the placement estimates do not
  see; run 030's finds the ECO's clock-pin buffers at seven of the eight tile pins, placed
  after the balance, and leaves that land late on their global routes. Attempts are recorded
  in runs 018, 027 and 030 (ten tree changes judged at global route, none routed). Run 034
  finds the tile's own register spread (53.4 ps at SS) made mostly between its clock-gate
  groups; a balance across them (28.9 ps at SS on global routes) cost setup and is not in the
  flow.
- Bank-port wires run along the band edges, up to 22.3 um from their pins, after four ways of
  keeping them out were judged at global route (runs 018 and 020). Run 033's band floorplan,
  now in the flow, keeps every bank-port net's guides within 10 um of its pin at global route;
  whether the routed wires stay within one track (0.048 um) is known only after a detailed
  route.
- Release 1.1's plan asks for what is not built yet: tile pin buffers in the top's tree, a
  trunk routed before the signal route, every aim set at SS with the FF column derived (5 ps
  of margin at FF), end groups aimed at their neighbour tiles' port registers, and an ECO that
  changes no clock net. Run 033's top ends its global route with setup -31.3 ps on the
  `vis_ready` clock gate's enable path and 27,403 own cells before the ECO, against 28,000.
- Each of these two misses has three or more recorded attempts, and stays pending with its
  best figure; the records name what limits each and what a fix would need (for the clock
  tree, run 030's record, section What stays).
- The tile is about 1.9 times its planned cell count, set by the setup and reciprocal
  multipliers, and the top's own cells are at 27,867 of their 28,000 limit (run 032).
- The flat-timing check's parasitics item prints 4,131 lines `Warning 101 ... object 'NULL'
  not found` in each functional session (run 032) while it looks for loaded drivers without
  parasitics, and passes; the drivers behind the warning were not traced, so that item may
  not have judged them.
- The top's ECO route relies on a list of pins met in earlier runs to avoid spending tries;
  a top that differs from run 026's may meet other pins, about 45 min a try.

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
(beside the top's flow) and 8 for the top's sign-off (beside the layout checks). Run 032 ran
on a machine of the project's kind, 15 cores of an AMD EPYC (family 25, AVX2 without AVX-512)
and 47 GB, with two studies at 3 and 4 threads beside it:

| Part | Wall time (run 032) |
|---|---|
| tile, RTL to GDS and views | 63 min (detailed route 22 min, ECO and its route in two tries 26 min) |
| tile sign-off, 6 cores | 25 min, beside the top's flow |
| top, RTL to GDS and views | 2 h 52 min (detailed route 1 h 47 min, ECO route 44 min; peak 13.9 GB) |
| top sign-off, 8 cores, then the own checks | 65 min |
| whole run | 5 h (17:12 to 22:12) |

Runs 026 and 031, on one machine, gave byte-identical databases, netlists and views. Run 032,
on another machine of the same kind, repeated every figure that their records give at each
stage: synthesis (46,928 tile cells), the tile's placement (+23.77 ps), its ECO (71 cells, 144
nets, the same DRT-1231 pin in the first try), the tile's sign-off figures to the last digit,
the top's clock-tree lines, the top router's markers at each of its 11 iterations, the top's
ECO (651 cells, 83 resized, 1,637 nets) and the top's sign-off figures. A build of the same
flow files on a third machine of this kind differed from the tile's ECO on (89 cells added,
setup +5.92 ps at tile sign-off, a top route ending with 3 markers after about 5 h), although
its synthesis and placement matched. So a rebuild elsewhere is expected to repeat these
figures, but it can part from them after placement, with figures near the README's rather
than equal. Since run 032, `make signoff` ends by writing each level's stage digests
(`build/mtr_<level>/digests.txt`, `make digests`), so that two builds can be compared stage
by stage; run 032's are in its record.

On a slower host the run can be split at the level boundary: `make tile-final tile-views` in
one session, then, on the kept build folder, `make restamp` (which dates every file by its
last commit, so make does not start again from synthesis) and `make signoff` in the next,
which rebuilds only what changed and runs both sign-offs. The record of such a run says what
each session built.

## Hand-off views

`make handoff` builds the tile, then the top on the routed tile's views, and gathers each
level's files in `build/handoff/mtr_<level>/`. Everything except the SDC files is a copy of
a file that the flow or the sign-off run writes in `build/`.

| File | Contents | From |
|---|---|---|
| `mtr_<level>.gds` | layout with the cells' GDS merged | `6_final.gds` of `make <level>-final` |
| `mtr_<level>.lef` | abstract with the signal pins, the supply pins on the top layer of the level's grid (M6 in the tile, M9 at the top) and an obstruction on every layer in use | `mtr_<level>.lef` of `make <level>-views` |
| `mtr_<level>_{slow,fast,typical}.lib` | timing model at SS, FF and TT, one corner a session | the same files of `make <level>-views` |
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
