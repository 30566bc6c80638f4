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

``clk`` enters the top at its west edge, at the spine's height, and each tile
at the middle of its south edge (north edge for the mirrored row). The top's
registers, its SRAMs and the tiles' registers are all clocked about one
insertion delay after the top's clock pin, so that the port budgets of both
levels hold as they are counted (Timing budgets). Figures below are at SS.

Tile
~~~~

Of the tile's 7,457 registers, 7,099 sit behind its 92 clock gates (one per
accumulator entry, lane stage and FIFO entry, 32 to 242 registers each). The
tree runs from a BUFx16f root at the pin through LVT buffers (BUFx6f, BUFx12f
and BUFx16f) to the gates' clock pins and to the ungated registers' leaf
buffers. After placement every gate is sized from ICGx1 to ICGx8DC, which has
the same function, so that the gate drives its leaf buffers without a buffer
of its own behind it. Leaf clusters hold up to 64 registers across 60 um. The
tree is balanced within 30 ps, the skew that sign-off allows at port
registers, and keeps 50 ps of slew at the slow corner, under sign-off's 60 ps
at the typical one. Trunks route on M5 and M6.

Top
~~~

The top's 10,400 registers on ``clk`` lie along the spine, at the splat port
on the west edge, and in the northeast region, whose farthest clock sinks are
about 740 um of wire from the clock pin. That distance sets the register
tree's depth. The register tree is built from the pin with the gates sized up
as in the tile, buffers no weaker than BUFx6f, trunk buffers up to 150 um
apart, and its trunk nets on M6 and M7, whose resistance is about 60% of M4's
and M5's. Leaf nets take the signal layers.

The eight tile clock pins are off that tree while it is built. They face the
spine in four columns, and each column gets a buffer on the spine's centre
line for its two pins, above and below. The column buffer hangs on the
register tree at the net that brings the column's registers (pin arrival plus
the insertion delay of the tile's timing view) nearest the top registers'
mean without passing it, and delay buffers make up the rest. A tile and the
spine registers beside it therefore share the trunk down to that net, which
lies in the spine near the column. A tap that high in the tree is loaded by
the branch, and the registers behind it come later: the choice counts that
delay, and once the branches of the tiles and of the SRAMs hang, the
registers' mean is read again and the delay buffers bring each column up to
it.

Each SRAM clock pin gets a buffer of its own and hangs on the register tree at
the net that brings it nearest to 20 ps before the registers' mean, as read
with the tiles' branches hung. The SRAMs'
input hold is met with fewer buffers that way, and their write setup, with
more than 40 ps to spare at placement, pays for it.

``ring_clk`` has a small tree of its own in the northeast region.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Check
     - Release 1.1
   * - Top registers' mean insertion, SS
     - at most 380 ps
     - clock census of the routed top
     - 464.1 ps, missed
   * - Tile registers' mean insertion, SS
     - below release 1.0's 230 ps
     - clock census of the routed tile
     - 204.5 ps
   * - Port registers against the mean
     - within 30 ps at every corner
     - sign-off ``clocks``
     - pass at both levels
   * - Tile registers against top registers
     - within 15 ps of the mean
     - flow's clock report, flat timing
     - mean +7.5 ps at SS (tiles -1.6 to +15.9 ps), mean -2.9 ps at FF
       (tiles -3.8 to -2.4 ps), census
   * - Clock slew at registers, TT
     - at most 60 ps
     - sign-off ``clocks``
     - pass at both levels
   * - Hold buffers at the top
     - at most 1,500
     - hold census
     - 2,606, missed

The release 1.1 figures come from its release run (``runs/12_clock_recovery.rst``
gives the census, the attempts and the causes of the two misses).

Scan shift runs on the same trees at 5 ns, and the chains are stitched again
by leaf net once the tree stands, so that only hops between leaves can need a
hold buffer.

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
