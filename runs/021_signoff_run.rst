Both levels to sign-off on one build
====================================

Run 021 built both levels in a clean clone with an empty build folder, at 8 threads, with
``make signoff SIGNOFF_FLAGS=--record``. It was meant as the clean run of one commit, and
did not stay one: the tile's ECO stopped twice in ways that no earlier run had shown, and
each fix went in as a commit while the run went on. The stages before the tile's ECO ran at
commit adbd602, whose inputs to them are unchanged up to the last commit of the run. From the
tile's ECO on, the run used the commits named below, and the record gives each stop. No
stage was run from a script that differs from the one committed at the end of the run.

Tile ECO
--------

The tile routed with no marker in eight iterations (21 min). On the ECO's own extraction
before any repair, setup was +0.73 ps at SS and hold -0.65 ps at FF, with no slew,
capacitance or clock-slew violator. The repairs added 8 buffers on 7 scan-enable nets (the
repair frees ``scan_en``), 64 hold buffers, and took one buffer off the one setup endpoint:
71 cells, 144 nets to route again.

The detailed route of those nets then stopped on a pin of a net that the repairs had left
alone::

   [ERROR DRT-1231] Pin u_vertex_store/g_entry\[13\].value\[30\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - route in the repair session, as in run 019
     - DRT-1231 on that pin
   * - the same with a fresh ``pin_access`` after the incremental global route (16000e1)
     - DRT-1231 on that pin; no net left alone had a pin without access points in the
       database
   * - every signal wire taken up and the tile routed again in the same session
     - 277 markers after 20 iterations, 133 of them shorts to VDD or VSS
   * - the whole tile routed again on its guides in a fresh session (b0dad55)
     - no marker, but sign-off setup -3.1 ps at SS on one clock-gate enable
       (``u_loader/store_entry[0]`` to ``u_vertex_store/g_entry[14].u_gate/u_icg/ENA``)
   * - a fresh session routing only the changed nets, with the scan-enable net of the
       stopping pin routed again too (67a391e, 02f19e3)
     - no marker after four iterations (13 min); 50,697 wires of nets left alone kept

Only that pin's net, ``net8940``, had to be routed again, and no other pin stopped the
route. The router moved 9 wires of nets left alone while clearing its markers
(``clknet_0_clk`` among them). In a first version of the stage each got its routed copy
back wherever the router's checker, run in the wire's own box, found no marker on it. It
found none, but sign-off's lvs then found 5 shorts, each between one of those wires and a
new one::

   fail shorts: 5 shorts: net9306 to u_loader/_0265_, net9343 to u_raster/u_setup/_01249_, net9305 to u_raster/u_setup/_01736_, net9325 to u_raster/u_walker/net8446, u_vertex_store/net9263 to u_vertex_store/net9280

So the router's wires stand (537b89f): the stage fails only if a net left alone loses its
wire, and lists the nets whose wires the router moved. The second try was run again on the
same files with that script, and the tile's final stage, GDS and views after it. The top's
stages up to its clock tree had by then run on the views of the tile with the 9 wires put
back; section Top gives the difference between the two sets of views.

The ECO stage is now two sessions: ``flow/common/eco.tcl`` repairs and writes
``5_3_eco_repair.odb`` (with every wire that the repairs left alone) and
``5_3_eco_bare.odb`` (no signal wire), and ``flow/common/eco_route.tcl`` routes in a session
of its own. Each pin that stops the route with DRT-1231 is listed in ``5_3_eco_pins.txt``,
and its net is routed again in the next try, up to five; after that, or on any other stop,
the bare database is routed whole. The full reroute is why run 019's tile and the fourth
try here moved setup by several picoseconds: every wire changes, while the repairs were
sized on the wires as routed.

Tile sign-off
-------------

``signoff run signoff/mtr_tile.toml --record -j 6`` on the final tile::

   SIGNOFF PASS mtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 021
   * - setup, SS
     - +20.5 ps
     - +8.7 ps
   * - hold, FF
     - +4.0 ps
     - +5.0 ps
   * - clock latency, SS; skew
     - not in its record
     - 246.7 ps; 53.6 ps
   * - static drop, worst rail
     - 0.32%
     - 0.25% (1.73 mV)
   * - power on the workload at TT
     - 9.63 mW
     - 9.75 mW: clock 4.67, registers 3.21, logic 1.88, leakage 0.19 (part of the others)
   * - placed cells, utilization
     - not in its record
     - 50,936, 62.5%
   * - mutants, in control
     - 30 of 30, 19 of 20
     - 100%, 95%
   * - router markers, drc, lvs
     - 0, pass, pass
     - 0, pass, pass

Run 019's tile had the three compressor copies in its RTL; this run's has the one package
function (proven equivalent). The cause of the lower setup margin was not traced.

On the same build, ``make check-utilization`` passes (57.95% placed against 58.0 +/- 0.5%,
62.48% final), and ``make check-eco-wires-bad`` sees the ECO's wire check fail on the final
tile with one wire taken away (``FAIL  wires: 1 nets left alone by the repairs lost their
wires``). ``make handoff-tile`` gathered the tile's 16 hand-off files; the functional SDC at
SS references a clock arrival of 228.1 ps (early) and 265.3 ps (late), at FF 142.5 ps and
163.7 ps.

Top
---

The top ran from synthesis on the lane order by pair, with run 019's floorplan and channel
obstructions (b35301a; section With the clock tree of run 020 says why), at 8 threads. Its
synthesis, floorplan, placement and clock tree took the views of the tile with the 9 wires
put back. The final tile's views differ from those by at most 0.088 ps in any Liberty value
at any corner (9,397 of 37,393 values differ), and its bank and register clock arrivals by
0.1 ps; the LEF is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 019's top
     - Run 021's top
   * - placement, worst setup with ideal clocks
     - not in its record
     - +1.6 ps, 20,951 cells
   * - clock tree: tile clock pins, banks against their aims
     - 324.0 ps; -4.8 to +10.4 ps
     - 323.4 ps; -12.7 to +1.8 ps (banks at 513.1 ps)
   * - clock tree: leaves of the top, tile flops
     - 552.6 to 580.5 ps; up to 582.6 ps
     - 556.0 to 582.4 ps after 398 delay cells; up to 585.6 ps
   * - global route: extra iterations, overflow
     - 6, none
     - 13, none; 586,092 um of wire
   * - global route: setup at SS, hold at FF (estimates)
     - -2.8 ps, -22.2 ps
     - +8.1 ps, -33.4 ps
   * - cells at global route
     - 25,956 at the ECO
     - 27,027 (limit 28,000)

From these arrivals the window of the sign-off skew runs from the earliest bank, 513.1 ps
less its aim error, to the latest tile flop at 585.6 ps: about 73 to 86 ps against 100 ps,
where run 014 read 153.2 ps. That is the clock tree stage's own estimate at SS; the flat
check needs the sign-off parasitics.

The top's detailed route went from 15,250 markers after its first iteration to 2,655, 1,996,
231, 50 and 22, and was still at 22 after the seventh, about 100 minutes in, when the session
ended. Run 019's top had routed to none. The report after the fifth iteration holds 12 metal
spacing, 8 end-of-line and 2 short markers, 20 of them in the band between y = 87 and 97 um
(the readout strip under the banks and the banks' edges), on readout, bank-band, ``ring_clk``
and clock nets::

   violation type: Metal Spacing ... bbox = (280.1160, 88.3040) - (280.1340, 88.3200) on Layer M3

The top's ECO, final stage, sign-off and the project's own checks did not run. Whether the
route closes its last markers within its 20 iterations, and what the lane order by pair
does to the band's routing, are for the next run.
