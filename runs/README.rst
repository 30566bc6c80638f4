Runs
====

Each run that decided something has a record here. The placed pictures are made by
``make pictures``, and the routed ones by ``make tile-picture`` and ``make top-picture``.
``signoff.csv`` holds the figures of the last recorded sign-off run, which the sign-off
command's record check compares against.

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
   * - ``05_tile_routed``
     - tile
     - GDS, whole sign-off
     - +10.7 (extracted); +14.5 at sign-off
     - 0
     - +13.4 (FF); +12.1 at sign-off
     - none
     - 0
     - die 15,627 um2, routed 62.1%
   * - ``06_top_routed``
     - top
     - GDS on the routed tile
     - +3.5 (extracted)
     - 0
     - +5.3
     - none
     - 0
     - die 186,656 um2
