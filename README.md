# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![placed top level: eight tiles, the bank band between the rows, cluster buffers at the west end](runs/top_place.png)

**Not signed off.** Both levels are built at full size and placed on their designed
floorplans with timing met at SS after placement. The clock trees, routing, GDS, hand-off
views and the full sign-off run are the next work. Figures below come from commit 9b98373, rebuilt
from a clean checkout, and the runs named in `runs/runs.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | WNS +29.5 ps after placement, ideal clocks | 003 |
| Core clock, top | as above | WNS +55.1 ps after placement, ideal clocks, tile views from placement | 004 |
| Hold at FF, skew, insertion delay | 8 ps uncertainty; 100 ps; 595 ps | not run: no clock tree yet | |
| Tile cells | about 25,000 planned, 50,000 limit | 46,960 at synthesis, 46,162 placed | 003 |
| Top cells of its own | about 14,000 planned, 28,000 limit | 16,932 at synthesis (2,379 ties), 20,238 placed | 004 |
| `VERTEX_DEPTH` | 32 to 48 | 32 | 003 |
| Tile utilization | 58% | 58.0% at floorplan, 57.7% placed | 003 |
| Tile outline | 2:1 | 158.28 x 79.13 um | 003 |
| Top outline | | 716.26 x 204.41 um | 004 |
| Channels | at most 10 um, no cells | 5.1 to 6.8 um, empty | 004 |
| Chain, ring and bank pins aligned | within one track | 1,992 partner pairs at 0 offset, 4,032 bank ports over their bank pairs | 004 |
| SLVT share | at most 25% | tile 18.0%, top 0% | 003, 004 |
| Routing layers | tile M1-M6, top M1-M7 | set in both flows; not routed yet | |
| Static IR drop | 0.5% tile, 1.5% top | not run | |
| Readout | at most 512 cycles a frame | 512 | bench workload |
| Cluster issue | at most 48 cycles for 48 triangles | 47 | bench workload |
| Bench | bit-exact against the model | 12 of 12 runs pass | sign-off function check |
| Coverage | 90% lines and branches | 99.8% lines, 99.3% branches over the whole RTL | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 80%, tile 96.7% and 85% | sign-off mutants check |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table (`doc/`).
- Full RTL of both levels, the reference model and the self-checking bench; the bench passes
  at both levels and prints both throughput figures.
- Constraints of both modes at both levels; the sign-off tool's early run passes at both
  levels on the placed databases.
- Synthesis, floorplan, power grid, scan swap and stitch, and placement of both levels, with
  their floorplan checks.

Open:
- Mutant survivors at the top, each still to get a better test: the chain master's credit
  corners, the ring bridge's in-flight count at a ring reset, the east turn's reset value, a
  `CLUSTER_CYCLES` span bit, the ingest's body write and a setup frame-end valid.
- The tile is about 1.9 times its planned cell count, set by the setup and reciprocal
  multipliers.
- Clock trees, routing, GDS, hand-off views, flat timing, IR drop and the full sign-off run.
- Reset fan-out at the top crosses the die in one cycle; a local reset register near the east
  end would relieve it.
- Scan chains are stitched but no shift simulation has been run.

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
