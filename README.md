# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![routed top level: eight tiles, the bank band between the rows with the readout, the cluster buffers at the west end and the clock entering from the south](runs/top_route.png)

**Not signed off.** Both levels are routed to GDS at full size and have had one full run of
the sign-off command. The tile passes everything but three checks; the top has open timing,
clock and electrical misses and a clock-tree error that breaks its final netlist. Every miss
stands in `signoff/pending`. Figures below come from the runs named in `runs/runs.rst`, made
with the scripts of this commit except where a run record says otherwise (the top of run 008
was built on the tile's clock-tree views and an older clock-tree script).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup +22.6 ps at sign-off | 007 |
| Hold, tile | 8 ps uncertainty, at FF | +2.7 ps at sign-off | 007 |
| Core clock, top | as above | setup -61.3 ps at sign-off, 9 endpoints | 008 |
| Hold, top | as above | -56.6 ps at FF, 414 endpoints | 008 |
| Neighbour and bank timing, flat | closes at SS and FF | every tile-to-tile hop and every bank port closes at SS and FF in func mode (least hold 49.8 ps at SS); the hops from tile 3 into the east turn and from tile 7 into the west end miss hold at FF by 46.1 and 29.9 ps | own check on 007 and 008 |
| Insertion delay | at most 595 ps, tile flops included | 682.5 ps at SS, flat over both levels (tile alone 277 ps from its pin) | own check on 007 and 008 |
| Skew | at most 100 ps across the hierarchy | 340.9 ps at SS, flat, the early bank clocks included (tile alone 54.8 ps); `ring_clk` 16.5 ps | own check on 007 and 008 |
| Neighbours within 15 ps at FF | tiles, west end and east turn | the six tile-to-tile hops within 14.9 ps; the west end and east turn hops 24.2 to 61.0 ps | own check on 007 and 008 |
| Bank clocks ahead of the tile flops that feed them | design review R10 | every bank at least 150 ps ahead at SS | own check on 007 and 008 |
| Tile cells | about 25,000 planned, 50,000 limit | 46,960 at synthesis, 49,945 routed | 007 |
| Top cells of its own | about 14,000 planned, 28,000 limit | 26,452 routed | 008 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 58.0% at floorplan, 57.7% placed, 61.7% routed | 007 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 007 |
| Top outline | | 716.26 x 204.41 um | 008 |
| Channels | at most 10 um, no cells | 5.1 to 6.8 um, empty | own check on 008 |
| Chain, ring and bank pins aligned | within one track | chain and ring pins at 0 offset, a few chain wires jog 0.15 um; bank-port wires up to 138 um off their pins | own check on 008 |
| SLVT share | at most 25% | tile 17.0%, top 0% | own check, 007 and 008 |
| Routing layers | tile M1-M6, top M1-M7 | routed within them | 007, 008 |
| DRC and LVS | the kit's deck | pass at both levels; the top's router left 11 violations that its own checker reports | 007, 008 |
| Static IR drop | 0.5% tile, 1.5% top | tile 0.33%; top not measured (its workload fails on the final netlist) | 007 |
| Tile power | | 8.89 mW on the workload at TT | 007 |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 47 | bench workload |
| Bench | bit-exact against the model | every run passes on the RTL and on the tile's netlists | sign-off bench and gatesim |
| Coverage | 90% lines and branches | passes at both levels | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | tile passes | sign-off mutants check |
| Scan shift | every chain | 4 tile chains of 1,843 and 1,844, 4 top chains of 15,557 to 15,565 and the ring chain of 312 shift as recorded on the final netlists | own check on 007 and 008 |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table (`doc/`).
- Full RTL of both levels, the reference model and the self-checking bench; the bench passes
  at both levels and prints both throughput figures.
- Constraints of both modes at both levels; the sign-off tool's early run passes at both
  levels on the placed databases.
- Both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  GDS and views, from `make`.
- The tile's drc, lvs, routing, slack, clocks, ir, power, gatesim, coverage and mutants at
  sign-off.
- Coverage in CI.

Open (each stands in `signoff/pending` with its figure):
- The top's clock-tree script hung a cluster SRAM on a gated leaf of the register tree, so
  the top's final netlist fails equivalence and every bench run; the script is mended and the
  top is not yet rebuilt with it.
- The top's own skew (its flops spread over about 200 ps at SS), hold at FF and one readout
  path at SS; the tile flops' insertion delay sits near the 595 ps limit.
- The tile: 99 registers of the reciprocal that the sign-off command does not match to the RTL,
  128 unread ID bits of the bank read ports, and 27 clock-gate test enables over the slew
  limit.
- The four-state simulation: both reset controllers' handshake flops stay unknown at gate level.
- Flat timing, the clock tree across the hierarchy, pin alignment on the routed top and the IR
  drop of both levels together: not yet run on a correct top.
- Mutant survivors at the top, each still to get a better test: the chain master's credit
  corners, the ring bridge's in-flight count at a ring reset, the east turn's reset value, a
  `CLUSTER_CYCLES` span bit, the ingest's body write and a setup frame-end valid.
- The tile is about 1.9 times its planned cell count, set by the setup and reciprocal
  multipliers.
- Reset fan-out at the top crosses the die in one cycle; a local reset register near the east
  end would relieve it.

## RTL freeze

The RTL was frozen at commit 2764a43. After freeze an RTL change needs a reason from a report,
a review or a failing test. These have been made since, each for the report line given:

| Change | Report that called for it |
|---|---|
| The tile's `bank_rdata` carries only the 24-bit depth of each bank word (96 bits, not 224) | sign-off structure check of the tile: 128 unread inputs, the triangle-ID half of each bank word |
| Each reset controller forces its request once its pin has been low for 64 core or 8 ring cycles, and the specification asks for a 200 ns power-up reset | four-state simulation: the handshake flops of both reset controllers unknown after reset at gate level |
| The reciprocal's seed tables are read ahead of the stage-1 register (`r0_1`, `r0_triple_1`, `high_product_1`) rather than behind it | sign-off rtl check of the tile: 99 registers unmatched; synthesis had moved the register through the table read |
| The chain master's credit arrays and the readout's index pipelines are packed arrays | sign-off rtl check of the top: 1,255 registers and 84 macro inputs unmatched; synthesis had turned the unpacked arrays into memories, widened them and named the flops by word |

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
