Tile routing
============

The tile of run 005 was routed on M2 to M6 with the platform's 25% capacity reduction on
every layer. Global routing had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              297977        151921           50.98%             0 /  0 /  0
   M3              429577        171513           39.93%             0 /  0 /  0
   M4              331383        121575           36.69%             0 /  0 /  0
   M5              316965         30668            9.68%             0 /  0 /  0
   M6              202884         52489           25.87%             0 /  0 /  0

On global-route parasitics the repair left setup at +5.0 ps (SS) and hold at +5.1 ps (FF),
with 7 more hold buffers. The stage took 4 minutes on 8 threads.

Detailed routing on 8 threads took most of the run. Its violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0
     - 20,863
   * - 1
     - 4,146
   * - 2
     - 3,225
   * - 3
     - 270
   * - 4
     - 78
   * - 5
     - 52
   * - 6
     - 31
   * - 7
     - 7
   * - 8
     - 5
   * - 9 to 11
     - 4
   * - 12
     - 0

Detailed routing took 3 h 28 min (15 h 50 min of processor time), of which iterations 0 to 2
took about 25 minutes each, 3 to 7 about 20 minutes each, and the last five 3 to 6 minutes
each for four violations. Those four, read from the report after iteration 10, were two cut
spacing errors on V3 and V4 and a metal spacing error on M5 beside the ``g_entry[5]`` clock
net of the vertex store, and a short between a signal and ``VSS`` on M3 near the west edge.
M2 carries half of the global-route demand. The routing stage now stops after 20 iterations
and lists what is left, rather than run to the default 64.

The first filler placement stopped with ``DPL-0050 No fillers found for RVTN``: rows with
cells of three flavours need fillers of each flavour. The filler moved to the final stage
with all three flavours.
