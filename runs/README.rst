Runs
====

Each run that decided something has a record here. The placed pictures are made by
``make pictures``, the routed ones by ``make tile-picture`` and ``make top-picture``, and
those of release 1.3's ECO'd top by ``make eco-pictures`` on that release's commit, and
those with the spare cells marked by ``make spare-pictures``. ``signoff.csv`` holds the figures of the
last recorded sign-off run of each configuration, which the sign-off command's record check
compares against.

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
   * - ``07_make_signoff``
     - both
     - ``make signoff`` from clean, whole sign-off
     - tile +14.5, top +4.3
     - 0
     - tile +12.1, top +8.1
     - none
     - 0
     - top 48,451 cells
   * - ``08_top_hold_buffers``
     - top
     - GDS, chains stitched by leaf
     - +10.3 (extracted)
     - 0
     - +5.2
     - none
     - 0
     - 39,875 cells, 3,983 hold buffers
   * - ``09_mutant_survivors``
     - both
     - sign-off ``mutants``
     -
     -
     -
     -
     -
     - tile 30/30, top 29/30
   * - ``10_release``
     - both
     - ``make release`` from clean, whole sign-off under the release bars
     - tile +14.5, top +34.9
     - 0
     - tile +12.1, top +7.5
     - none
     - 0
     - top 40,368 cells; top failed ``electrical`` on ``rst_n``
   * - ``11_release``
     - both
     - ``make release`` from clean, whole sign-off under the release bars; release 1.0
     - tile +14.5, top +40.3
     - 0
     - tile +12.1, top +8.0
     - none
     - 0
     - top 41,191 cells, 4,509 hold buffers; SIGNOFF PASS at both levels
   * - ``12_clock_recovery``
     - both
     - clock census of the release 1.0 and 1.1 layouts, and the attempts between
     - tile +19.0, top +32.0 (1.1 release run's sign-off)
     - 0
     - tile +12.4, top +7.7 (1.1 release run's sign-off)
     - none
     - 0
     - tile 6,108 and top 2,606 hold buffers (1.0: 6,163 and 4,509)
   * - ``13_release_1_1``
     - both
     - ``make release`` from clean, whole sign-off under the release bars; release 1.1
     - tile +19.0, top +32.0
     - 0
     - tile +12.4, top +7.7
     - none
     - 0
     - tile 67,045 and top 37,776 cells; SIGNOFF PASS at both levels
   * - ``14_hold_recovery``
     - both
     - hold margins measured against sign-off, chains by leaf in the tile, tile outline at 62%; whole sign-off with ``--record``
     - tile +7.1, top +36.9
     - 0
     - tile +12.8, top +9.5, flat +9.2
     - none
     - 0
     - tile 2,206 and top 1,869 hold buffers (1.1: 6,108 and 2,606); tile 15,195 um2
   * - ``15_release_1_2``
     - both
     - ``make release`` from clean beside the locked copies, whole sign-off under the release bars; release 1.2
     - tile +7.1, top +36.9
     - 0
     - tile +12.8, top +9.5
     - none
     - 0
     - tile 64,459 and top 37,281 cells; SIGNOFF PASS at both levels, ``lock`` passed
   * - ``16_block_last_eco``
     - top
     - functional ECO on release 1.2's routed top (bit 63 marks a block's last beat); whole sign-off of the ECO with ``--record``
     - +36.9
     - 0
     - +9.5, flat +9.2
     - none
     - 0
     - 49 cells added, 1 removed, 0 moved, 96 nets rerouted; 37,329 cells
   * - ``18_spare_cells``
     - tile
     - new base with spare cells, routed; whole sign-off with ``--record``
     - +3.8
     - 0
     - +9.4
     - none
     - 0
     - 63,676 cells, 62.19%, 360 spare cells
   * - ``18_spare_cells``
     - top
     - new base with spare cells and the block-last RTL, routed; whole sign-off with ``--record``
     - +9.3, flat +3.5
     - 0
     - +6.0, flat +5.6
     - none
     - 0
     - 37,985 cells, 594 spare cells
   * - ``19_release_1_4``
     - both
     - ``make release`` on a clean clone of ``a27a697``: SIGNOFF PASS of both levels under ``--release``
     - tile +3.8, top +9.3
     - 0
     - tile +9.4, top +6.0
     - none
     - 0
     - start sums matched; 11 of 11 steps
   * - ``20_ring_reset``
     - top
     - ring node mended, top laid out again on release 1.4's tile; whole sign-off with ``--record``
     - +30.6, flat +3.5
     - 0
     - +5.7, flat +5.5
     - none
     - 0
     - 37,634 cells, 572 spare cells
   * - ``21_release_1_5``
     - both
     - ``make release`` on a clean clone of ``963c6c6``: SIGNOFF PASS of both levels under ``--release``
     - tile +3.8, top +30.6
     - 0
     - tile +9.4, top +5.7
     - none
     - 0
     - start sums matched; 11 of 11 steps
