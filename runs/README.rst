Runs
====

Each run that decided something has a record here. The pictures are made by
``make pictures`` from the placed DEFs.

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
   * - ``01_trial_synthesis``
     - tile
     - synthesis
     - -80.4 (estimate)
     - -31,439 (estimate)
     -
     -
     -
     - 7,739.5 um2, 57,492 cells
   * - ``02_tile_trial_placement``
     - tile
     - placement, trial global route
     - -21.2; -46 at global route
     - -2,071
     - +3.3
     - 79 tracks
     -
     - 8,629 um2 placed, 55.3%
   * - ``03_top_trial_placement``
     - top
     - placement on a stand-in tile view, trial routes
     - -42.7; -23.5 at global route
     - -488.7
     - +26.9
     - none
     - 0 (trial, no tree)
     - die 191,918 um2
   * - ``04_placed_on_views``
     - tile
     - placement
     - -18.4
     - -1,959
     - +3.4
     -
     -
     - 8,629 um2 placed
   * - ``04_placed_on_views``
     - top
     - placement on the tile's views
     - -1.5
     - -1.5
     - +26.9
     -
     -
     - 143,777 um2 with macros
