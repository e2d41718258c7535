Run 041: one buffer ahead of the west half of the tile tree, at global route
============================================================================

On run 040's global route the east half of the tile tree (tiles 2 to 5 and their banks)
reads 21.0 ps after the west half at SS (18.3 ps at FF), as at run 039's sign-off, where it
makes two of the four FF hop misses (tile 1 to tile 2 +27.7 ps, tile 5 to tile 6 -15.0 ps).
The banks hang from the same column nets as their tiles' pin buffers, so one cell ahead of
``tile_clock_half_0`` moves the west tiles and their banks together.

How it ran
----------

On run 040's clock-tree database (commit 4278200's stage on run 039's placement), in a
scratch session: ``detailed_placement``, then ``insert_buffer`` of one BUFx4 (LVT) at the
input of ``tile_clock_half_0``, its net given the trunk's rule (``insert_buffer`` without
``-buffer_name`` stopped on a segmentation fault in the name maker). Then the flow's
global-route stage at 8 threads and the clock figures at global route at SS and FF, at 4
threads each, beside the local CI run.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 040
     - Run 041
   * - setup at SS, global route
     - -36.86 ps
     - -49.57 ps
   * - hold at FF, global route
     - -52.03 ps
     - -71.44 ps
   * - cells
     - 26,678
     - 26,627
   * - tile pins at SS
     - 313.4 to 337.1 ps, east half 21.0 ps later
     - 348.9 to 366.2 ps, east half 15.6 ps earlier
   * - tile pins at FF
     - 211.5 to 232.3 ps, east half 18.3 ps later
     - 242.8 to 248.1 ps, east half 3.7 ps earlier
   * - banks at SS
     - 529.6 to 573.9 ps
     - 564.0 to 605.3 ps
   * - window at SS
     - 140.1 ps (529.6 to 669.6 ps)
     - 121.9 ps (564.0 to 685.9 ps)
   * - window at FF
     - 130.9 ps
     - 111.1 ps

What it decides
---------------

The halves come together at FF and overshoot by 15.6 ps at SS, and the window falls by 18
to 20 ps, but the whole tile tree came out 12 to 35 ps later on this global route (the east
half too, whose path has no new cell), so the paths between the top's own registers and the
tiles lost 13 ps of setup and 19 ps of hold. A fixed cell is not the fix: the halves need
matching on the stage's own global route with the top's tree moved along, which the plan's
balance on global routes is. Not in the flow.
