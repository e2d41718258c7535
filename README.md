# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![routed top level: eight tiles, the bank band between the rows with the readout, the cluster buffers at the west end and the clock entering from the south](runs/top_route.png)

**Not signed off.** Both levels are routed to GDS at full size from the RTL and scripts of
this commit and have had a full run of the sign-off command (run 013). The tile passes every
check but one electrical item, 15 pins over the slew limit. The top passes bench, gatesim,
equivalence, rtl, crossings, lvs, drc, power and mutants, and misses timing by a few ps, its
port skew and clock slew, the IR drop at its banks, and a scan netlist fault that is mended in
the scripts but not yet rebuilt. Every miss stands in `signoff/pending`. Figures below come
from the runs named in `runs/runs.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup +3.8 ps at sign-off | 013 |
| Hold, tile | 8 ps uncertainty, at FF | +0.7 ps at sign-off | 013 |
| Core clock, top | as above | setup -4.0 ps at sign-off, 2 readout endpoints | 013 |
| Hold, top | as above | -15.8 ps at FF on 104 endpoints, -2.0 ps at TT on one, all readout scan links | 013 |
| Neighbour and bank timing, flat | closes at SS and FF | func and shift modes: every tile-to-tile hop, the west end and east turn hops and all 64 bank port groups close at SS and FF (least hold 5.7 ps, tile 3 into the east turn at FF); the design as a whole misses by 4.0 ps (setup, SS) and 15.8 ps (hold, FF) in the readout | own check on 013 |
| Neighbours within 15 ps at FF | tiles, west end and east turn | 8 of 9 hops within 15 ps; tile 0 to tile 1 is 16.0 ps | own check on 013 |
| Insertion delay | at most 595 ps, tile flops included | 553.0 ps at SS, flat over both levels | own check on 013 |
| Skew | at most 100 ps across the hierarchy | 129.4 ps at SS, flat, from the cluster-buffer SRAMs (424 ps) to the readout skid (553 ps); `ring_clk` 15.0 ps | own check on 013 |
| Bank clocks ahead of the tile flops that feed them | design review R10 | every bank at least 40.8 ps ahead at SS | own check on 013 |
| Tile cells | about 25,000 planned, 50,000 limit | 46,960 at synthesis, 50,845 at global route | 011 |
| Top cells of its own | about 14,000 planned, 28,000 limit | 17,133 at synthesis, 26,404 at global route | 012 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 58.0% at floorplan, 57.9% placed, 62.3% routed | own check on 011 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 011 |
| Top outline | | 716.26 x 204.41 um | 012 |
| Channels | at most 10 um, no cells | 5.1 to 6.8 um, empty | own check on 012 |
| Chain, ring and bank pins aligned | within one track | chain and ring pins at 0 offset, a few chain wires jog 0.15 um; bank-port wires up to 135 um off their pins | own check on 012 |
| SLVT share | at most 25% | tile 17.8%, top 0% of the final cells | own check on 011, 012 |
| Routing layers | tile M1-M6, top M1-M7 | routed within them | 011, 012 |
| DRC and LVS | the kit's deck | pass at both levels; the top's router left 4 end-of-line markers that its own checker reports | 013 |
| Static IR drop | 0.5% tile, 1.5% top, 2% together | tile 0.29% and 0.32%; top 3.88% (VDD) and 3.93% (VSS) at the banks; 4.18% and 4.25% together | 013, own check |
| Power | | tile 9.67 mW; top 219.6 mW, in which the tiles and macros count only what their Liberty views and the configured macro estimates give; both on the workload at TT | 013 |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 47 | bench workload |
| Bench | bit-exact against the model | every run passes on the RTL and on both levels' final netlists | sign-off bench and gatesim, 013 |
| Coverage | 90% lines and branches | top 100.0% and 99.5%, tile 100.0% and 99.2% | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 15 of 20, tile 29 of 30 and 17 of 20 | sign-off mutants check |
| Scan shift | every chain | the 4 tile chains and the top's ring chain shift as recorded; the 4 core chains of the top are broken in the written netlist (see `signoff/pending`) | own check on 011 and 012 |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table (`doc/`).
- Full RTL of both levels, the reference model and the self-checking bench; the bench passes
  at both levels and prints both throughput figures.
- Constraints of both modes at both levels; the sign-off tool's early run passes at both
  levels on the placed databases.
- Both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  GDS and views, from `make`. The tile routes in under half an hour.
- At sign-off the tile's drc, lvs, routing, slack, clocks, ir, power, equiv, rtl, structure,
  gatesim, coverage and mutants pass; at the top bench, gatesim, equiv, rtl, crossings, drc,
  lvs, power, coverage and mutants pass.
- Insertion delay across the hierarchy and the banks' clock lead (R10).
- Coverage in CI.

Open (each stands in `signoff/pending` with its figure):
- The top's scan stitch left each core chain's old port net named like its port, so the
  written netlist drives `scan_out[3:0]` twice. This fails the structure check, the scan
  shift check and the four-state check on `scan_out`. The stitch is mended; the top is not
  yet rebuilt with it.
- The top's static IR drop at the banks, 3.9% against 1.5%: the band's grid needs more metal.
- Top timing: setup -4.0 ps, hold -15.8 ps at FF on readout scan links whose clocks are
  balanced with delay cells at SS and drift apart at FF; port skew 52.3 ps and clock slew at
  the readout skid's output register. The top has no hold repair after global routing.
- Skew across the hierarchy, 129.4 ps, set by the cluster-buffer SRAMs' early clocks.
- Slew: 15 pins of one vertex-store select net in the tile, 19 readout pins in the top.
- The tile was routed again after the top had read its LEF, so the top's macros check finds
  the implant-layer obstructions changed.
- A routing ECO that keeps the wires of unchanged nets: a full-reroute ECO fixed the tile's
  slew but lost 30 ps of setup (run 011).
- Bank-port wires run along the band channels up to 135 um from their pins.
- `make signoff` from a clean checkout has not been run in one piece.
- Mutant survivors, each still to get a better test (listed in run 013).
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
