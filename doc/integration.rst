Integration notes
=================

Sajama-FSC is handed to chip integration as one hard macro, ``sajama_fsc``,
with its GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC. The SoC places
two of them, one for each eye. This page lists what the neighbours of the
block must do. Ports and formats are in the interface specification.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Ports
     - Budget outside the block
   * - sort unit
     - west
     - ``splat_in_*``, with ``clk`` and ``rst_n``
     - 300 ps
   * - display-link controller
     - the notch's top edge
     - ``pix_out_*``
     - 330 ps
   * - register ring
     - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - 5 ns
   * - scan controller
     - south, west part
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 1.5 ns at 5 ns in scan shift

The southeast corner of the bounding box, a third of its width by half its
height, is left free for the display-link controller. The block has no cell
and no wire there.

Sort unit
---------

The sort unit derives the same pass schedule as the block from the
configuration that it names in each frame-start word, and sends the splats of
each pass front to back, then a pass end, and a frame end after the last
pass. It may use any configuration that the block had taken by the time it
processed the previous frame-start word. The number of the newest one is in
bits [15:8] of the ``status`` register. Splat centres are given from the
screen centre, so a splat up to 255 pixels outside a 2048-pixel screen can
still be sent. ``splat_in_ready`` is low until the block holds a
configuration.

Display-link controller
-----------------------

Pixels leave block by block (32 x 16 pixels) in block raster order, each
block as 16 lines of 16 beats, two pixels a beat. The controller must store
the 16 lines of one block row before it scans them out, because a block row at
full rate holds up to 1,024 bins and the block buffers 128. Flags in each beat
mark the first beat of a frame and of a block, and the last beat of a frame.

Register ring
-------------

The block is one node of the 16-bit ring. Configuration is written into
staging registers and takes effect through a write to ``commit``. The block
takes at most one new configuration at each frame start, so a burst of gaze
updates within a frame costs nothing but the latest one. Status lags the core
by a few ring cycles.

Resets
------

``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for
at least 8 ``ring_clk`` cycles, with both clocks running. Either can be
asserted alone. After a core reset the block takes the committed
configuration again before it raises ``splat_in_ready``, and drops the rest of
any frame that was open.

Power
-----

The block is fed on M9 from the SoC's bump array, on a 50 um grid of 16 um
pads for each rail. The static IR drop target is 3% with 3 mW for each SRAM,
0.5% of it inside each tile and 2.5% in the top's grid. M8 and M9 carry power
only. Measured figures are in the README.

Image quality
-------------

Quarter-rate accumulators are point samples of the Gaussian, so a small splat
that moves can flicker in the outer rings. Retirement of an accumulator below
1/4096 seldom fires at low opacity, so the throughput plan does not count on
it.
