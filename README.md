# Diphda-MTR

Diphda-MTR is the micro-triangle cluster rasterizer of a mobile GPU. It takes compressed
clusters of up to 32 vertices and 48 triangles on a 256-bit stream and returns, for each
pixel of eight 16x16-pixel bins, the nearest 24-bit depth and the 32-bit ID of the triangle
that gave it. It is one ASAP7 hard macro at 1.0 GHz: eight identical raster tiles
(`mtr_tile`) and a top level (`mtr_top`) with four 256x128 cluster-buffer SRAMs and 32 64x64
depth banks.

![placed tile](runs/tile_place.png)

STATUS

## Targets and results

RESULTS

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
Verilog 13 and Python 3.11. `.ci/run` installs the Debian packages that it uses.

## Use

    make check          # the CI test: model self-checks, sign-off function checks, tile to placement, early checks
    make tile-place     # tile synthesis, floorplan, power grid, scan and placement
    make top-place      # the same for the top
    make signoff        # every level to GDS and the full sign-off run
