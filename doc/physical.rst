Physical plan
=============

Sajama-FSC is built in two hardened levels on ASAP7. The tile ``blend_tile``
is laid out once and placed eight times in the top ``sajama_fsc``, which also
holds the splat feeder, the spine pipelines, the twelve SRAMs, the
reconstruction filter and the register ring. This page gives the plan for
both levels; the derivation of every size is in the layout notes beside the
scripts (``flow/blend_tile/README.rst`` and ``flow/sajama_fsc/README.rst``),
and the figures of each run are in ``runs/``.

Outlines
--------

Both outlines are frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Area
     - Derived from
   * - ``blend_tile``
     - 114.156 x 136.890 um
     - 15,627 um2
     - the scanned netlist's 8,340 um2 of cells, 12% growth to routing (as
       the routed trial showed) and a routed utilization of 62%
   * - ``sajama_fsc``
     - L shape in a 720.144 x 311.040 um box (223,994 um2), with the notch
       of 240.084 x 155.520 um at (480.060, 0)
     - 186,656 um2
     - four tiles across the west two thirds at a pitch of 120.528 um, two
       tile rows and a 32.940 um spine in height, and the southeast notch of
       a third of the width by half the height

The tile's core is 2074 sites (111.996 um) wide, set by the pinwheel of file
and lanes, and 499 rows (134.73 um) high: 9,341 um2 of routed cells at 62%
need 15,066 um2 of core. The routed tile came out at 9,367 um2 in a
15,089 um2 core, 62.1%. The top's width is four tile pitches and the notch;
its height is two tile rows, the spine, and the core margins.

The tile is larger than the first estimate of about 85 x 90 um, because it
holds 57,492 cells against 34,000 estimated (``runs/01_trial_synthesis.rst``),
and the top's box grew from about 500 x 270 um with it.

Floorplan
---------

Inside the tile the accumulator file is a region at the centre, with one lane
on each of its four sides, and the feed FIFO, control and drain lie between
the lanes and the south edge. Every signal pin is on the south edge, the clock
in its middle.

At the top, ``u_tile0`` to ``u_tile3`` stand in R0 above the spine and
``u_tile4`` to ``u_tile7`` in MX below it, so that every tile pin faces the
spine. Channels between tiles are 6.372 um. The northeast region above the notch
holds the SRAMs in three facing column pairs with their pins towards 15.1 um
channels, the filter below them, and the ring node under the ring pins. The
notch has no rows, no grid and an obstruction on every layer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``splat_in_*``, ``clk``, ``rst_n``
     - west, at the spine's height
   * - ``pix_out_*``
     - the notch's top edge
   * - ``ring_*``
     - north, over the northeast region
   * - ``scan_*``
     - south, west of the notch

Clocks
------

``clk`` has one tree for the top's registers, the SRAMs and the eight tile
clock pins. Its trunk runs along the spine with matched branches to the tile
pins, and the top's registers are balanced to the tiles' insertion delay from
their timing views. SRAM clock pins hang on the register tree rather than on a
separate macro tree. ``ring_clk`` has a small tree in the northeast region.
Clock buffers and flops are LVT. The trees are built in the clock-tree stage,
which follows placement. The routed figures are in ``runs/``.

Timing budgets
--------------

Every tile port is registered inside the tile. Of the 740.7 ps period, the
tile's pin-to-register paths take 35% (260 ps) and the top's spine registers
the other 65%, so each tile SDC sets 480 ps outside its ports. The splat port
is registered at the west edge with 300 ps outside, and the pixel port at the
notch edge with 330 ps. The project's flat timing across both levels checks
the split on the routed levels (``make check-flat``).

Power
-----

The tile carries M1/M2 rails and M5/M6 straps, with its supply pins on M6.
The top repeats that grid, adds M7 straps that join the tiles' M6 pins, and
M8/M9 straps under an assumed bump array, each rail on a 50 um grid of 16 um
pads on M9, the VSS pads a quarter pitch east and half a pitch north of the
VDD pads. M8 carries a pair of straps every 6.25 um and M9 a strap of each
rail every 25 um, because straps on those layers may be no wider than 2 um and
the SRAM corner needs that much metal (``runs/06_top_routed.rst``). M5 straps cross every SRAM's M4 supply pins. The 3% static drop is
shared 0.5% in the tile and 2.5% at the top, with 3 mW assumed for each SRAM.

Vt
--

Synthesis maps to LVT and SLVT. Placement keeps synthesis's choice of Vt for
each cell, so that SLVT stays under its cap of 32% of each level's cells until
the last timing repair.
