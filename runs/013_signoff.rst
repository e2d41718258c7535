Sign-off of the rebuilt levels
==============================

``signoff run --record`` on the tile of run 011 and the top of run 012, then the project's own
checks on the same databases. The top's GDS was streamed again after the tile's last route,
so that it holds the tile's final GDS.

Tile
----

24 checks pass. Setup is +3.8 ps at SS, hold +0.7 ps at FF, clock latency 242 ps and skew
50.9 ps, static drop 0.32%, power 9.67 mW at TT. The rtl check passes with the walker's six
carry-save bits listed as retimed; it failed only on its stale pending row, now removed. One
check misses::

   fail slew/func/SS: 15 pins over; worst u_vertex_store/_11464_/B1 0.3403 ns (at most 0.32)

The net is a 24-load select of the vertex store, split off by the new fanout limit and driven
by a BUFx2 through 33 fF of wire. TT and FF pass.

Top
---

Bench, gatesim, equiv, rtl, crossings, coverage, placement, grid, parasitics, corners,
constrained, exceptions, sdc, lvs, power and mutants pass. Against run 009, the cluster
SRAMs now hang on an ungated tree, so equivalence and every gate-level run pass, and the packed
arrays let the rtl check match every register. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 009
     - This run
   * - slack, setup at SS
     - -61.3 ps, 9 endpoints
     - -4.0 ps, 2 endpoints
   * - slack, hold at FF
     - -56.6 ps, 414 endpoints
     - -15.8 ps, 104 endpoints (readout scan links)
   * - clocks, port skew at SS
     - 50.9 ps
     - 52.3 ps, 39 of 746 port registers
   * - clocks, clock slew at TT
     - 212 ps on 36 pins
     - 329 ps on 42 pins (readout skid output register)
   * - electrical, slew at SS
     - 139 pins, worst 0.78 ns
     - 19 pins, worst 0.416 ns
   * - routing
     - 11 markers
     - 4 end-of-line keep-outs on M4
   * - ir
     - not measured
     - 3.88% VDD, 3.93% VSS at the banks, against 1.5%
   * - structure
     - pass
     - 4 nets with two drivers, ``scan_out[3:0]``
   * - macros
     - obstructions 0.49 um short
     - implant-layer obstructions of the tile's later route

The structure miss comes from the scan stitch. It disconnected each core chain's
``scan_out`` port from its net and hung the top's segment on that net, which kept the port's
name, so the written netlist reads it as the port. The stitch now renames the net; a placement
with it writes ``scan_segment_0_start`` where this build wrote ``scan_out[0]``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, SS
     - insertion 553.0 ps (pass), skew 129.4 ps from the cluster SRAMs at 423.7 ps to the
       readout skid at 553.0 ps (miss), banks at least 40.8 ps ahead of their tile registers
       (pass), ``ring_clk`` 15.0 ps; 8 tile instances read their SPEF only in part (miss)
   * - clock tree, FF
     - insertion 392.0 ps, skew 113.2 ps (miss), banks at least 34.2 ps ahead; eight of nine
       neighbour hops within 15 ps, tile 0 to tile 1 at 16.0 ps (miss); in run 009 the west
       end and east turn hops were 24 to 61 ps apart, now 9.4 ps and 7.0 ps
   * - flat timing, func and shift, SS and FF
     - every tile-to-tile hop, the west end and east turn hops and all 64 bank port groups
       close in both modes (least hold 5.7 ps, tile 3 into the east turn at FF); the design
       misses setup by 4.0 ps at SS in func mode and hold by 15.8 ps at FF in both modes in
       the readout, as sign-off reads the top
   * - scan shift
     - the tile's four chains and the top's ring chain pass; the top's four core chains fail,
       broken by the netlist fault above
   * - four-state, gate level
     - every control output known after the 200 ns power-up reset, ``ring_out_valid`` and the
       tiles' outputs included; ``scan_out`` unknown, from the same netlist fault
   * - channels, utilization, SLVT
     - pass: 5.1 to 6.8 um and empty; 57.86% placed, 62.30% routed; tile 17.76%, top 0%
   * - pins
     - chain and ring pins at 0 offset, a few chain wires jog 0.15 um; bank-port wires up to
       135 um along the band channels
   * - IR drop over both levels
     - 0.32% in the tile and 3.93% at the top, about 4.3% against 2%

Mutant survivors, each still to get a better test: at the top the chain master's
``nothing_out`` and ``cluster_fits_any``, the ring bridge's ``in_flight_zero``, the east
turn's reset value, a ring node span bit, the ingest's ``body_write``, a setup frame-end
valid and the bank band's read enable of tile 4; in the tile a quad-evaluator depth compare,
ring node span and gap bits and the setup's ``issue_ready``.
