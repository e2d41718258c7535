ECO at the top, and two tries that were not kept
================================================

The ECO stage (``flow/common/eco.tcl``) repairs a routed database on its own extracted
parasitics at SS, FF and TT, locks every unchanged cell while the new ones are legalized,
takes the wires off only the nets whose pins changed, and routes them again, incrementally
in global routing and then in detailed routing. Run 015 is run 014's top with this stage,
from ``make top-final top-views`` at commit 565eddf and 8 threads, on copies of run 014's
databases (their inputs have the same content at that commit; the tile's final stage was
redone and wrote the same LEF, Liberty, netlist and DEF, and a SPEF and GDS that differ
only in their date stamps).

ECO at the top
--------------

The stage read the extracted top as sign-off had: setup -71.40 ps at SS, hold -26.81 ps at
FF, 3 slew violators and 33 clock pins over 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew and capacitance repair
     - 37 buffers on 32 nets, 4 cells resized
   * - clock pin slew
     - 6 buffers, each beside a group of clock pins far from its leaf buffer
   * - hold repair
     - 74 hold buffers; -26.8 ps to +5.5 ps at FF
   * - setup repair
     - 390 cells resized, 26 buffers added and 153 removed; -71.4 ps to -27.4 ps
   * - routing
     - 729 nets routed again; 2,988 markers after the first pass, 4 after the fifth, 3 from the seventh to
       the twentieth (2 end-of-line keep-outs on M4 and one M3 spacing beside a bank)
   * - after the ECO, on its own extraction
     - setup -26.4 ps at SS on 5 endpoints (TNS -91.3 ps), hold +4.3 ps at FF, no slew or
       capacitance violator, no clock pin over 60 ps
   * - run time
     - 50 min at 8 threads, 14.4 GB at most

The setup misses left are the port paths into the two skids: the ingest skid's
``spare_valid``, ``out_valid`` and ``in_ready`` (cluster stream, whose capture flops the
clock tree puts 20 ps early for hold) and the readout skid's head clock gate, enabled from
``vis_ready``.

Sign-off of the ECO'd top
-------------------------

``signoff run --record`` on the tile (unchanged, as in run 014: open on its 15 slew pins
alone) and on the top. The top's verdict was FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 014
     - This run
   * - slack
     - setup -71.4 ps at SS, hold -26.8 ps at FF
     - every item passes: setup +24.7 ps at SS (a bank write address), hold +1.9 ps at FF,
       +9.3 ps at TT, +14.7 ps at SS; the check fails only on its pending row, out of date
   * - electrical
     - 3 pins over the slew limit
     - every item passes; fails only on its pending row, out of date
   * - clocks
     - port skew 58.7 ps, clock slew 94.9 ps on 33 pins
     - port skew 58.0 ps (188 of 747 port registers); clock slew passes (56.4 ps)
   * - routing
     - 5 router markers
     - 3 (2 end-of-line keep-outs on M4, one M3 spacing), both beside banks
   * - lvs
     - pass
     - ``ring_clk`` open from its port to ``clkbuf_0_ring_clk``
   * - parasitics
     - pass
     - ``ring_clk`` read only in part at SS, TT and FF
   * - ir
     - 2.29% VDD, 3.03% VSS
     - 2.42% VDD (at the east end of the band), 3.03% VSS
   * - power
     - 297.05 mW
     - 219.67 mW: the tiles counted at their Liberty views only, since the tile's own run,
       started at the same time, was still writing its report (the check's note says so);
       run 014's figure is the complete one, and ``runs/signoff.csv`` holds this run's
   * - drc, lvs of the tile, levels
     - drc passes; the tile's run open
     - drc passes on 303 windows; the tile's run open

The worst setup path at SS after the ECO (sign-off's ``timing/func/SS/setup.rpt``, delays in
ns) runs from the readout's write address across the band to a bank of tile 4::

   0.5886 ^ u_readout/write_address[21]$_DFF_P_/CLK
   0.6668 v u_readout/write_address[21]$_DFF_P_/QN (SDFHx1)
   0.7617 ^ u_readout/_8821_/Y (INVx1)
   0.8832 ^ u_bank_band/place7055/Y (BUFx2)
   1.0234 ^ u_bank_band/_0459_/Y (AND2x2)
   1.1799 ^ u_bank_band/place6754/Y (BUFx2)
   1.2940 ^ u_bank_band/_0460_/Y (AO21x1)
   1.3488 ^ u_bank_band/g_tile[4].g_bank[0].u_bank/place5966/Y (BUFx2)
   1.3513 ^ u_bank_band/g_tile[4].g_bank[0].u_bank/u_macro/waddr_in[3]
   1.4610   capture clock at the bank's wclk, 1.3760 required: slack +0.0247

The sign-off timing differs from the ECO's own report (-26.4 ps) at the ports: the port
budgets count from the clock arrival at the register nearest the mean, which the SDC picks
when it is read. The ECO read it before any parasitics, and its register then read 623 ps
where sign-off's reads 557 ps, so the ECO took every input as arriving 67 ps later, and
every output as due 67 ps later, than sign-off does.

The ``ring_clk`` open comes from the ECO's detailed route. The ECO rerouted only nets whose
pins had changed; ``ring_clk``'s had not, and after the ECO its wire had 48 entries where it
had 82, and no longer reached the port. Commit 15875f0 routes also the nets whose wires
changed, and reads the SDC again on the extracted parasitics. Run on a copy of run 014's
routed top, the mended stage (run 016, at 8 threads, 49 min) found one such net, net2973,
whose wire the repairs had taken whole (1,023 entries; printed by a repeat that also kept the
clock ports' nets from the repairs, made the same 112, 21 and 245 changes, and was stopped
before its detailed route), and not ``ring_clk``: its wire was unchanged up to the
detailed route, and after it again had 48 entries and ended without its port, which the
extractor warns of. So the detailed router, in the ECO, takes up ``ring_clk``'s wire and
routes it again without reaching the port's pin on M4 at the die's west edge, which the
first route of run 014 reached. One difference between the two: the routing stage's global
route runs ``pin_access`` first, and the ECO does not. Not yet traced further.

With the SDC read again, the ECO judged the ports as sign-off does and changed less: 8 hold
buffers, 21 cells resized, 112 cells added in all and 245 nets routed again (against 729),
ending at setup +19.0 ps at SS and hold +4.3 ps at FF on its own extraction, with the same 3
router markers. Run 016's database was not taken through sign-off.

Own checks on this run: scan shift and four-state pass; flat timing closes in every session
(func and shift, SS and FF: setup +3.8 ps and hold +0.7 ps, both inside the tile) and fails
only its parasitics item, on ``ring_clk``; the clock tree reads as in run 014 within 0.2 ps
(insertion 582.3 ps, skew 153.2 ps at SS and 128.4 ps at FF, banks at least 35.0 ps ahead,
tile 1 to tile 2 and tile 5 to tile 6 at 37.8 and 37.7 ps at FF); pins, channels,
utilization and SLVT read as in run 014. The IR check was not run again: the ECO's cells
change the drop at the top by 0.1 points on VDD and not on VSS in the sign-off figures.

ECO at the tile, on a copy
--------------------------

The same stage on a copy of run 014's routed tile, at 4 threads and again at 8, added 27
cells (11 slew buffers, 3 hold buffers), changed one, routed 55 nets again and ended with no
router marker: setup +13.2 ps at SS, hold +0.2 ps at FF, no slew violator, where sign-off
reads 15 pins over the limit on the routed tile. The tile's flow does not take it yet: an ECO'd
tile has new Liberty views, on which the top's clock tree is balanced, and the top would have
to be built again after it, which did not fit in this session.

Clock gates timed early at placement (not kept)
-----------------------------------------------

At global route the readout skid's head clock gate missed setup by 45.7 ps on its enable
from ``vis_ready``: the gate takes its clock at 325 ps, the ports are timed against the mean
register arrival of 623 ps, and placement, with ideal clocks, had put the enable's OR gate
90 um from the gate and the wire back cost 55 ps and 33 ps of setup time through its slew.
Commit e4ba353 timed every clock gate's clock pin 300 ps early at placement (and every
register's on time). A trial placement at 4 threads closed at +10.4 ps with both gate enable
paths repaired, and its global route at +5.4 ps setup; but hold at FF fell to -156.9 ps, and
a rebuild at 8 threads read -99.4 ps setup and -104.2 ps hold at global route. In both,
global routing had laid 150 to 200 um of the west clock half's trunk
(``core_clock_half_0_net``) on M2 although the clock nets are given M5 to M7, where run
014's route laid 19 um, and the gates' group buffer took 279 ps against 107 ps. Commit
59b69c0 took the model out again; the cause in global routing is still open.
