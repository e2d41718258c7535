# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![routed top level: eight tiles, the bank band between the rows with the readout, the cluster buffers at the west end and the clock entering from the south](runs/top_route.png)

**Not signed off.** Both levels are routed to GDS at full size from the RTL and scripts of
this repository. Run 023, `make signoff` in a clean clone of commit 031de41 with an empty
build folder, gave SIGNOFF PASS for the tile (setup +8.7 ps, hold +5.0 ps). Its top went on
after the session that started it: 0 router markers after the ECO, drc, lvs, clocks, routing,
parasitics, power, bench, gatesim, equiv, rtl and mutants passing, and three misses at sign-off:
setup -0.3 ps at SS, hold -4.8 ps at FF, and static drop 1.76% on VSS against 1.5%. Run 024
rebuilt the top with a fix for each on run 023's tile and reached the ECO's routing.
Bank-port wires still run along the band edges, with four attempts recorded (run 020). Every
miss stands in `signoff/pending`. Figures below come from the runs named in `runs/runs.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup +8.7 ps at sign-off | 021, 023 |
| Hold, tile | 8 ps uncertainty, at FF | +5.0 ps at sign-off | 021, 023 |
| Core clock, top | as above | setup -0.3 ps at SS at sign-off, 1 of 13,539 endpoints (an ingest skid input) | 023 |
| Hold, top | as above | -4.8 ps at FF and -0.5 ps at TT at sign-off, 2 readout skid scan links | 023 |
| Neighbour and bank timing, flat | closes at SS and FF | func and shift modes, SS and FF: every tile-to-tile hop, the west end and east turn hops, all 64 bank port groups and the whole design close (setup +3.8 ps, hold +0.7 ps, both in the tile); the check's parasitics item fails on `ring_clk`, read only in part (the ECO's open) | own check on 015 |
| Neighbours within 15 ps at FF | tiles, west end and east turn | 8 of 10 hops within 15 ps; tile 1 to tile 2 is 37.7 ps and tile 5 to tile 6 is 37.5 ps | own check on 014 |
| Insertion delay | at most 595 ps, tile flops included | 582.3 ps at SS, flat over both levels | own check on 014 |
| Skew | at most 100 ps across the hierarchy | 153.2 ps at SS, flat, from bank `g_tile[0].g_bank[2]` (429.2 ps) to a tile 5 flop (582.3 ps); `ring_clk` 16.0 ps | own check on 014 |
| Bank clocks ahead of the tile flops that feed them | design review R10 | every bank at least 35.1 ps ahead at SS, 31.1 ps at FF | own check on 014 |
| Tile cells | about 25,000 planned, 50,000 limit | 46,928 at synthesis, 50,936 placed at sign-off | 021 |
| Top cells of its own | about 14,000 planned, 28,000 limit | 26,933 at global route and 226 added by the ECO (023); 27,260 and 659 added by the ECO's wider margins, about 27,919 (024) | 023, 024 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 58.0% at floorplan, 57.95% placed, 62.48% routed | own check on 021 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 014 |
| Top outline | | 716.26 x 204.41 um | 014 |
| Channels | at most 10 um, no cells | 5.1 to 6.8 um, empty | own check on 014 |
| Chain, ring and bank pins aligned | within one track | chain and ring pins at 0 offset, a few chain wires jog 0.15 um; bank-port wires up to 137 um off their pins | own check on 014 |
| SLVT share | at most 25% | tile 17.8%, top 0% of the final cells | own check on 014 |
| Routing layers | tile M1-M6, top M1-M7 | routed within them | 014, 015 |
| DRC and LVS | the kit's deck | tile drc and lvs pass (021, 023); top drc passes (023, 303 of 1,512 windows, run alone after the sign-off) and lvs passes, `ring_clk` included (023) | 021, 023 |
| Static IR drop | 0.5% tile, 1.5% top, 2% together | tile 0.23% and 0.25% (021); top VDD within 1.5%, VSS 1.76% in the row under bank `g_tile[4].g_bank[0]` (023); the fix (a strap pair on every bank pair) is not yet measured | 021, 023 |
| Power | | tile 9.75 mW on the workload at TT: clock 4.67, registers 3.21, logic 1.88 (021); top 297.05 mW with each tile at its own run's 9.67 mW, the SRAMs and banks at what their Liberty and the configured macro estimates give (014) | 021, 014 |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 47 | bench workload |
| Bench | bit-exact against the model | every run passes on the RTL (017); the bench before run 017's new cases also passes on both levels' final netlists | sign-off bench and gatesim, 014, 015, 017 |
| Coverage | 90% lines and branches | top 100.0% and 99.5% (017), tile 100.0% and 99.2% (021) | sign-off coverage check, 017, 021 |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20 (017, and the same survivors on the lane-order RTL, run 020), tile 100% and 95% in control (021) | sign-off mutants check, 017, 020, 021 |
| Scan shift | every chain | every chain of both levels shifts as recorded: the tile's 4, the top's 4 core chains and its ring chain | own check on 014 and 015 |

## Closed and open

Figures come from runs 014 (commit 5545fa1, `make signoff` from a clean checkout), 015
(commit 565eddf, the top's ECO on run 014's databases), 020 (the bank-port attempts at
global route), 021 (a clean clone: the tile to sign-off at the scripts of commit 537b89f),
023 (`make signoff` in a clean clone of commit 031de41; its top's sign-off ran after the
session that started it) and 024 (the top again on run 023's tile, commits efe3d37 and
5b59adf, to its ECO route).

Closed:
- At the top (run 023): the router's markers (0 after the ECO; the M4 end-of-line keep-outs at
  bank pins are kept free of V3 and V4 since f267f37), `ring_clk`'s open (lvs and parasitics
  pass), port skew (the clocks check passes), drc, and every check but slack and ir.
- The tile gives SIGNOFF PASS from a clean clone of one commit (run 023, 031de41, the same
  files as run 021's): setup +8.7 ps at SS, hold +5.0 ps at FF, no pin over
  the slew limit, static drop 0.23% and 0.25%, 9.75 mW on the workload, lvs and drc clean,
  mutants 100% and 95% in control, its chain and ring budgets split so that the two tiles of
  a hop add up to the period.
- The ECO stage runs its route in a session of its own (run 021). A pin that the router finds
  without an access point has its net routed again in the next try, up to five, and only then
  is the whole level routed again. The router's wires stand, and the stage fails if a net
  that its repairs left alone loses its wire. On the tile it added 71 cells, routed 145 nets
  again with no marker and kept the wires of 50,688 nets, 9 of which the router moved.
- The carry-save compressor is written once, as a package function, in place of three copies
  (proven equivalent unit by unit in yosys, benches passing), and the scan swap script once
  for both levels.
- CI runs its streams side by side at pinned thread counts: `.ci/run` on a clean clone with an
  empty HOME took 12 min 24 s at commit 4decd31, and passed in 16 min 34 s at 6a81cb3 at the
  lowest priority beside a top route, against 27 to 31 min before.
- `make signoff` runs the tile's sign-off beside the top's flow and the layout checks beside
  the top's sign-off, and `SIGNOFF_FLAGS` passes `--record` or `--release` to both runs.
- `make handoff-tile` ran on run 021's tile and gathered its 16 files: GDS, LEF, Liberty and
  sign-off SPEF at three corners, both netlists and one SDC a mode and corner (section Hand-off
  views). `make handoff-top` has not run.
- The readout's rate under backpressure is measured: 4.32 to 4.56 cycles a beat at 50% random
  `vis_ready` (the bench's `+test=half_ready`, run 022), and the interface states it.
- Specification, interface, integration notes and the design review table (`doc/`).
- Full RTL of both levels, the reference model and the self-checking bench; the bench passes
  at both levels and prints both throughput figures.
- Constraints of both modes at both levels; the sign-off tool's early run passes at both
  levels on the placed databases.
- At the top's last sign-off (run 015) bench, gatesim, equiv, rtl, structure, crossings, drc,
  macros, power, coverage and mutants passed, and slack and electrical passed every item.
- Scan: every chain of both levels shifts as recorded, and no control output is unknown
  after reset at gate level, `scan_out` included (runs 014 and 015).
- Flat timing across the hierarchy: every slack closes in both modes at SS and FF (run 015).
- Coverage in CI.

Open (each stands in `signoff/pending` with its figure):
- The top is not signed off. Run 023's top sign-off (all checks but drc, which passed when run
  alone) missed setup by 0.3 ps at SS, hold by 4.8 ps at FF and 0.5 ps at TT, and the static
  drop on VSS (1.76% against 1.5%); every other check passed or failed only on a pending row
  that it asked to remove. Run 024 rebuilt the top with a strap pair on every bank pair, the
  ECO's margins at 15 ps for hold and 10 ps for setup, and free tracks beside `ring_clk`'s
  pin; its detailed route left 1 marker and its ECO route stopped on DRT-1231 in both of
  its tries (runs 023 and 024's records).
- The top's ECO route stops on a pin without access point (DRT-1231) after its second
  iteration, about 44 min in, so each extra try costs about as much. Taking the clock trunk's
  double spacing off the leaf clock nets for that route cut its markers by three quarters but
  not the stop (run 024).
- Skew across the hierarchy (153.2 ps in run 014) and the neighbour hops tile 1 to 2 and 5 to
  6 (37.7 and 37.5 ps at FF): traced and fixed in the scripts (run 018); run 021's clock tree
  stage estimates a window of about 73 to 86 ps. Not yet measured flat.
- Bank-port wires run along the band channels, up to 137 um from their pins in run 014. Four
  ways of keeping them out were judged at global route (runs 018 and 020), and none converged
  with the clock tree in. The readout's lanes now take the two banks of one pair, which takes
  the read data off the column crossings; the routed check has not yet run on it.
- `make signoff` has not given SIGNOFF PASS at both levels on one commit: run 023 ran on
  one commit, and its top took about 5 h 15 min to its views, 2 h 20 min of them in three ECO
  route tries.
- Mutant survivors: at the top three that no port shows and two that change only cycle
  timing, which the specification leaves free, and in the tile one that changes only the gap
  after a tile's first cluster, for which the interface gives no value (run 017's record).
- The tile is about 1.9 times its planned cell count, set by the setup and reciprocal
  multipliers, and the top's own cells are at about 27,919 of their 28,000 limit after the ECO's
  repairs with the wider margins (run 024).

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
| `doc/` | specification, interface, integration notes, design review |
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
within 0.002 ps. `make handoff-tile` ran on run 021's tile; the top's files have not been
made yet.

## Checks of our own

The sign-off command does not measure these targets, so the project checks them itself. Each
target prints `PASS` or `FAIL` lines and a last `RESULT` line, and has a `-bad` twin that runs
it on a deliberately broken copy and succeeds only if the check fails.

| Target | Checks | Pass rule |
|---|---|---|
| `check-scan-shift` | every scan chain of both levels, shifted in Verilator on the final netlists | each chain delays a pattern by its recorded length and polarity |
| `check-four-state` | Icarus on the final netlists with no initial values, both resets, one cluster and one ring read | no control output unknown in a 700-cycle window after reset |
| `check-flat-timing` | both final netlists linked flat in OpenSTA with every copy's SPEF, both modes, SS and FF | every slack at least 0, also per channel and per bank |
| `check-clock-tree` | clock arrivals at every register and SRAM clock pin across the hierarchy | insertion at most 595 ps, skew at most 100 ps, neighbours within 15 ps at FF, banks ahead of the tile flops that feed them |
| `check-pins` | chain, ring and bank-port pins and wires across every channel | within one track |
| `check-channels` | channels between tiles and to the band | at most 10 um, no cell |
| `check-utilization` | the tile's cells and taps over its core | 58.0 +/- 0.5% at placement |
| `check-slvt` | SLVT cells at each level | at most 25% |
| `check-ir` | the sign-off command's static drop of the tile and of the top, added | at most 2% per rail |
