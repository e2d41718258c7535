# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![routed top level: eight tiles, the bank band between the rows with the readout, the cluster buffers at the west end and the clock entering from the south](runs/top_route.png)

**Not signed off.** Both levels are routed to GDS at full size from the RTL and scripts of
this repository. The tile, rebuilt on this repository's scripts with the ECO stage in its
flow, gives SIGNOFF PASS (run 019). The top's last sign-off (run 015, on run 014's databases)
misses its static IR drop, its port skew and 3 router markers, and has an open on `ring_clk`
from the ECO. Run 019 rebuilt the top on scripts that address each of these (runs 018 and
019), and routed it with no marker, but its ECO stage stopped on a global-routing error, so
the top has no sign-off on these scripts yet. No `make signoff` from a clean checkout has run
on them. Every miss stands in `signoff/pending`. Figures below come from the runs named in
`runs/runs.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup +20.5 ps at sign-off | 019 |
| Hold, tile | 8 ps uncertainty, at FF | +4.0 ps at sign-off | 019 |
| Core clock, top | as above | setup +24.7 ps at SS at sign-off after the ECO; -71.4 ps before it (run 014) | 015 |
| Hold, top | as above | +1.9 ps at FF, +9.3 ps at TT, +14.7 ps at SS at sign-off after the ECO; -26.8 ps at FF before it (run 014) | 015 |
| Neighbour and bank timing, flat | closes at SS and FF | func and shift modes, SS and FF: every tile-to-tile hop, the west end and east turn hops, all 64 bank port groups and the whole design close (setup +3.8 ps, hold +0.7 ps, both in the tile); the check's parasitics item fails on `ring_clk`, read only in part (the ECO's open) | own check on 015 |
| Neighbours within 15 ps at FF | tiles, west end and east turn | 8 of 10 hops within 15 ps; tile 1 to tile 2 is 37.7 ps and tile 5 to tile 6 is 37.5 ps | own check on 014 |
| Insertion delay | at most 595 ps, tile flops included | 582.3 ps at SS, flat over both levels | own check on 014 |
| Skew | at most 100 ps across the hierarchy | 153.2 ps at SS, flat, from bank `g_tile[0].g_bank[2]` (429.2 ps) to a tile 5 flop (582.3 ps); `ring_clk` 16.0 ps | own check on 014 |
| Bank clocks ahead of the tile flops that feed them | design review R10 | every bank at least 35.1 ps ahead at SS, 31.1 ps at FF | own check on 014 |
| Tile cells | about 25,000 planned, 50,000 limit | 46,960 at synthesis, 50,845 at global route | 014 |
| Top cells of its own | about 14,000 planned, 28,000 limit | 17,089 at synthesis, 26,119 at global route, 26,065 after the ECO | 014, 015 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 58.0% at floorplan, 57.9% placed, 62.3% routed | own check on 014 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 014 |
| Top outline | | 716.26 x 204.41 um | 014 |
| Channels | at most 10 um, no cells | 5.1 to 6.8 um, empty | own check on 014 |
| Chain, ring and bank pins aligned | within one track | chain and ring pins at 0 offset, a few chain wires jog 0.15 um; bank-port wires up to 137 um off their pins | own check on 014 |
| SLVT share | at most 25% | tile 17.8%, top 0% of the final cells | own check on 014 |
| Routing layers | tile M1-M6, top M1-M7 | routed within them | 014, 015 |
| DRC and LVS | the kit's deck | drc passes at both levels; lvs passes at the tile, and at the top before the ECO (run 014); after it `ring_clk` is open (run 015); the top's router left 3 markers that its own checker reports | 014, 015 |
| Static IR drop | 0.5% tile, 1.5% top, 2% together | tile 0.29% and 0.32%; top 2.29% (VDD) and 3.03% (VSS) at the skids at the ends of the band, the banks now below that; 2.59% and 3.36% together | 014, own check |
| Power | | tile 9.67 mW; top 297.05 mW with each tile at its own run's 9.67 mW, the SRAMs and banks at what their Liberty and the configured macro estimates give; both on the workload at TT. Run 015 read 219.67 mW, with the tiles at their Liberty views only, since the tile's run was writing its report at the same time | 014 |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 47 | bench workload |
| Bench | bit-exact against the model | every run passes on the RTL (017); the bench before run 017's new cases also passes on both levels' final netlists | sign-off bench and gatesim, 014, 015, 017 |
| Coverage | 90% lines and branches | top 100.0% and 99.5%, tile 100.0% and 99.2% | sign-off coverage check, 015, 017 |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, tile 30 of 30 and 19 of 20 | sign-off mutants check, 017 |
| Scan shift | every chain | every chain of both levels shifts as recorded: the tile's 4, the top's 4 core chains and its ring chain | own check on 014 and 015 |

## Closed and open

Figures come from runs 014 (commit 5545fa1, `make signoff` from a clean checkout), 015
(commit 565eddf, the top's ECO on run 014's databases) and 019 (this session's scripts, the
tile signed off at commit 31e67e9's scripts with its RTL as at dfc447d).

Closed:
- The carry-save compressor is written once, as a package function, in place of three copies
  (proven equivalent unit by unit in yosys, benches passing), and the scan swap script once
  for both levels.
- CI runs its streams side by side at pinned thread counts: `.ci/run` on a clean clone with an
  empty HOME took 12 min 24 s at commit 4decd31 and 17 min 48 s at cae7a19 on this machine,
  beside other runs, against 27 to 31 min before.
- `make handoff` gathers each level's GDS, LEF, Liberty at three corners, netlists with and
  without physical-only cells, SPEF and one SDC a mode and corner (section Hand-off views);
  its SDC script was checked against the constraints on the tile, and the target itself has
  not run yet.
- The tile gives SIGNOFF PASS (run 019): setup +20.5 ps at SS, hold +4.0 ps at FF, no pin over
  the slew limit, static drop 0.32% and 0.29%, its chain and ring budgets split so that the
  two tiles of a hop add up to the period.
- Specification, interface, integration notes and the design review table (`doc/`).
- Full RTL of both levels, the reference model and the self-checking bench; the bench passes
  at both levels and prints both throughput figures.
- Constraints of both modes at both levels; the sign-off tool's early run passes at both
  levels on the placed databases.
- Both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  GDS and views, and `make signoff` in one piece from a clean checkout: 59 min for the tile,
  76 min for the top, then the sign-off command and our own checks (run 014).
- An ECO stage on the routed database that keeps the wires of unchanged nets; on the top it
  brought setup from -71.4 ps to +24.7 ps and hold from -26.8 ps to +1.9 ps at sign-off,
  and cleared every slew, capacitance and clock-slew violator (run 015).
- At sign-off the tile's drc, lvs, routing, slack, clocks, ir, power, equiv, rtl, structure,
  gatesim, coverage and mutants pass; at the top bench, gatesim, equiv, rtl, structure,
  crossings, drc, macros, power, coverage and mutants pass, and slack and electrical pass
  every item, failing only on their pending rows, which were out of date and are removed
  (run 015).
- Scan: every chain of both levels shifts as recorded, and no control output is unknown
  after reset at gate level, `scan_out` included.
- Flat timing across the hierarchy: every slack closes in both modes at SS and FF (run 015);
  the check itself fails on its parasitics item, from the `ring_clk` open below.
- Insertion delay across the hierarchy and the banks' clock lead (R10).
- Coverage in CI.

Open (each stands in `signoff/pending` with its figure):
- The top's ECO stage stops in run 019: after its slew repair, the first clock-pin buffer's
  parasitic update ends in `GRT-0232 Routing congestion too high` and `EST-0104 inconsistent
  parasitics state`, on a top whose full global route had no overflow. With congestion
  allowed in that incremental route, a repeat passed the step (9 buffers on 7 nets), and the
  stage now allows it; the whole stage has not run with it, so the top has no final database
  on these scripts yet.
- `ring_clk` open at the top after run 015's ECO. Traced in run 019: the ECO stage now keeps
  every wire that its repairs leave alone through the detailed route and fails if one is lost,
  and `pin_access`, tried before the incremental global route, took the wires off every net
  and is out again. Not yet run through a top.
- The top's static IR drop, 2.42% (VDD) and 3.03% (VSS) against 1.5% in run 015; run 019's
  grid adds strap pairs at the tile's pitch wherever no tile port wire crosses the band, and
  the buffers' own pairs in the west end's rows. Not yet measured.
- Skew across the hierarchy (153.2 ps in run 014) and the neighbour hops tile 1 to 2 and 5 to
  6 (37.7 and 37.5 ps at FF): traced to the hand-built trunks, which global routing had laid
  on M2 to M4 for want of a non-default rule, and to the banks' aim at the tile's earliest
  register (run 018). The scripts now give every trunk a rule and aim each bank 25 ps ahead of
  the earliest register that drives it. Not yet measured on a routed top.
- Port skew 58.0 ps against 50 ps (run 015); the ingest skid's capture flops no longer aim
  early. Not yet measured.
- 3 router markers at the top beside two banks (run 015); run 019's routing ended with none,
  but its ECO did not run to its own routing.
- Bank-port wires run along the band channels up to 137 um from their pins. Closing the
  channels to horizontal layers, whole or over the bank pairs, left global routing with
  overflow (run 019); the fix needs the tile's bank ports within the pair's gap and the top's
  cells placed across from them, which changes the tile's pins.
- Mutant survivors: at the top three that no port shows and two that change only cycle
  timing, which the specification leaves free, and in the tile one that changes only the gap
  after a tile's first cluster, for which the interface gives no value (run 017's record).
- The tile is about 1.9 times its planned cell count, set by the setup and reciprocal
  multipliers.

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
within 0.002 ps. The top's files and the make target itself have not been run yet.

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
