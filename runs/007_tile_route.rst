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

Iterations 0 to 2 took about 25 minutes each and the later ones about 20 minutes each for a
few dozen violations, so the router was about two and a half hours of the tile's flow. M2
carries half of the global-route demand.
