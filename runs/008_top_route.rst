Top global and detailed routing
===============================

The top of run 006 (own clock plan, tile views from the tile's clock-tree database) was
routed on M2 to M7. Global routing needed extra iterations to remove overflow and ended
with none, at 19% of the derated capacity::

   M2             1005687        199532           19.84%             0 /  0 /  0
   M6              826518        205391           24.85%             0 /  0 /  0
   M7              689211         39201            5.69%             0 /  0 /  0

On global-route parasitics the top's clocks moved. A flop behind the east turn's clock gate
was clocked 53 ps later at FF than on placement estimates, most of it in one long wire from
a repeater to the gate (94 ps instead of 54 ps)::

   wire6994/Y (BUFx24_ASAP7_75t_L)                       264.3 -> 274.5
   u_east_turn/u_chain_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L) 318.4 -> 368.6

Hold repair found 689 endpoints down to -103.8 ps and had not finished after more than an
hour, so the stage was stopped and the top now keeps the hold repair of its clock-tree stage
only. After setup repair the stage ended at:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -131.1 ps
     - -94.0 ps
   * - FF
     - +164.1 ps
     - -103.8 ps

The worst setup path runs from the readout's read index, clocked at 741 ps, to a column
data register clocked at 571 ps, through a 547 ps slew on the last wire: the top's own skew
and one long net, both of the readout that spans the die.

Detailed routing went from 9,473 violations after iteration 0 (21 minutes on 6 threads) to
8 after iteration 15. It was stopped there, because its netlist could not be read: the
hand-placed clock buffers and their nets shared names (``tile_clock_column_0`` and 39 more),
which Verilog does not allow and which both Icarus and Verilator refused. The clock-tree
script now names those nets with ``_net``. For this run the 40 nets were renamed in the
global-route database, and detailed routing was started again from it with the limit of 20
iterations.

Not run on this top: the routed tile's views (the top still uses the clock-tree database's),
hold repair after the tree, and any sign-off check that needs the layout.
