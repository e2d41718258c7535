make signoff from a clean checkout
===================================

``make signoff`` in a fresh clone of commit 5545fa1 with an empty ``build/``, at the pinned 8
threads: both levels from the RTL to GDS and views, the sign-off command at both levels and
the project's own checks, in one piece. The commit adds the banks' power straps and a buffer
beside each cluster-buffer SRAM's clock pin to the flow of run 013.

Wall-clock times
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - tile, synthesis to GDS and views
     - 59 min (placement 4.2, clock tree 2.6, global route 9.0, detailed route 35.4)
   * - top, synthesis to GDS and views
     - 76 min (placement 1.4, clock tree 2.1, global route 11.5, detailed route 55.2)
   * - sign-off command, tile and top
     - about 20 and 56 min (the top's drc 51 min)
   * - own checks
     - 67 min, with other runs beside them

Tile
----

The tile came out as in runs 011 and 013: 50,845 cells at global route, no router marker,
and the same sign-off verdict, open on electrical alone (15 pins over the slew limit at SS,
worst ``u_vertex_store/_11464_/B1`` at 0.3403 ns against 0.32 ns). Setup +3.8 ps at SS, hold
+0.7 ps at FF, static drop 0.32%, power 9.67 mW.

Top
---

Global routing had no overflow; its final congestion report::

   Layer   Resource   Demand   Usage
   M2        990683   199824   20.17%
   M3       1187792   263853   22.21%
   M4        924137   191433   20.71%
   M5        986261   163920   16.62%
   M6        808690   186521   23.06%
   M7        683835    27767    4.06%

The detailed router stopped with 5 markers after 20 iterations (10,163, 1,410, 851, 60 and
12 after the first five, then 12 down to 5). The sign-off verdict was FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - This run
   * - structure
     - ``scan_out[3:0]`` driven twice
     - every item passes; the check fails only on its stale pending row, now removed
   * - macros
     - implant obstructions of a later tile route
     - every item passes; the check fails only on its stale pending row, now removed
   * - ir
     - 3.88% VDD, 3.93% VSS at the banks
     - 2.29% VDD, 3.03% VSS, at the readout skid at the east end of the band
       (``u_readout/u_skid``, x = 677 um); the banks are no longer the worst
   * - slack, setup at SS
     - -4.0 ps
     - -71.4 ps, readout ``write_address[21]`` into bank ``g_tile[4].g_bank[0]``
       ``waddr_in[3]``, 3 endpoints
   * - slack, hold at FF
     - -15.8 ps, 104 endpoints
     - -26.8 ps, 34 endpoints (readout skid scan links)
   * - clocks
     - port skew 52.3 ps; clock slew 329 ps
     - port skew 58.7 ps (early ingest skid flops); clock slew 94.9 ps on 33 pins at TT
   * - electrical
     - 19 pins, worst 0.416 ns
     - 3 pins, worst 0.343 ns
   * - routing
     - 4 end-of-line keep-outs
     - 4 end-of-line keep-outs on M4 and one M3 spacing marker beside a bank
   * - record
     - (recorded run)
     - power 297.05 mW against the recorded 219.56 mW, setup against the recorded -4.0 ps
   * - levels
     - the tile's run open
     - the tile's run open

The power check now counts each tile with the 9.674 mW of its own run (its note says so):
the eight tiles add 77.4 mW of the 77.5 mW against run 013. The static drop at the banks
went from 3.9% to below the new worst spot with the banks' own M5 and M6 straps. The drop
map of the sign-off run (its ``ir/VSS.voltage.csv``, read in 40 um bins) puts 7 to 15 mV
along the band's cell rows and 18 to 21 mV in the bins of the skids at its two ends: those rows
reach the M5 straps, a quarter column (about 40 um) apart, only through the 18 nm M1 and M2
rails.

The buffer beside each cluster-buffer SRAM's clock pin, which the clock-tree estimate put at
555 to 557 ps, took the SRAMs off the ends of the skew range: see the own checks below.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: the tile's 4 chains and the top's 4 core chains and ring chain shift as
       recorded (the core chains were broken in run 013's netlist)
   * - four-state, gate level
     - pass: every control output known after the 203 ns power-up reset, ``scan_out``
       included
   * - flat timing, func and shift, SS and FF
     - every tile-to-tile hop, the west end and east turn hops and all 64 bank port groups
       close; the design misses setup by 84.5 ps at SS (readout ``write_address`` into bank
       ``g_tile[4].g_bank[0]``) and hold by 12.3 ps at SS and 26.8 ps at FF (readout scan
       links); every instance's SPEF is read in full (run 013: 8 in part)
   * - clock tree, SS
     - insertion 582.3 ps (pass, limit 595), banks at least 35.1 ps ahead of their tile
       registers (pass), ``ring_clk`` 16.0 ps; skew 153.2 ps from bank
       ``g_tile[0].g_bank[2]`` at 429.2 ps to a tile 5 flop at 582.3 ps (miss)
   * - clock tree, FF
     - insertion 409.5 ps, skew 128.3 ps (miss), banks at least 31.1 ps ahead; eight of ten
       neighbour hops within 15 ps, tile 1 to tile 2 at 37.7 ps and tile 5 to tile 6 at
       -37.5 ps (miss)
   * - pins
     - chain and ring pins at 0 offset, a few chain wires jog 0.149 to 0.155 um; bank-port
       wires up to 137 um along the band channels (miss)
   * - channels, utilization, SLVT
     - pass: 5.1 and 6.8 um and empty; 57.86% placed, 62.30% routed; tile 17.76%, top 0%
   * - IR drop over both levels
     - 0.29% and 0.32% in the tile, 2.29% and 3.03% at the top: 2.59% and 3.36% against 2%
       (miss)

The cluster-buffer SRAMs no longer set the skew: the earliest pin is now a bank clock and the
latest a tile flop, 29 ps later than run 013's latest. The skew and the two neighbour hops
grew against run 013; the banks' new straps on M5 and M6, under the clock wires that reach
the banks and tiles across the band, are one candidate, not yet traced.

Mutant survivors at the top, each still to get a better test: the chain master's
``nothing_out`` (line 201) and ``cluster_fits_any`` (line 99), the ring bridge's
``in_flight_zero`` (line 66), the east turn's reset value (line 39), a ring node span bit
(``span_next[15]``), the ingest's ``body_write`` (line 143), a setup frame-end valid
(``frame_end_5``) and the bank band's read enable of tile 4 (line 34). In the tile: the
quad evaluator's far-depth compare (line 131), a ring node span bit (``span_next[3]``) and its
gap counter's reset value (lines 160 and 165) and the setup's ``issue_ready`` (line 291).
