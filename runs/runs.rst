Runs
====

Every run that decided something, at SS with 5% OCV and 30 ps setup uncertainty, with ideal
clocks before the clock tree. Hold, overflow and DRC are given once the clock tree and the
routing exist. Cells are the placed standard cells without taps. The commit is that of the
RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 76,333 cells
     - 001_tile_trial_synthesis.rst
   * - 002
     - tile
     - placement
     - +17.8
     - 0
     - not run
     - not run
     - not run
     - 50,434 cells, 157.7 x 78.8 um
     - 002_tile_first_placement.rst
   * - 003
     - tile
     - placement
     - +29.5
     - 0
     - not run
     - not run
     - not run
     - 46,162 cells, 158.3 x 79.1 um
     - 003_tile_stallable_setup.rst
   * - 004
     - top
     - placement
     - +55.1
     - 0
     - not run
     - not run
     - not run
     - 20,238 cells and 44 macros, 716.3 x 204.4 um
     - 004_top_placement.rst
