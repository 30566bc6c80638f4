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

The top's outline was frozen with the RTL. The tile's was derived again in
release 1.2 at the same routed utilization, after the hold buffers that it no
longer needs took it under its band (Tile outline, below).

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Area
     - Derived from
   * - ``blend_tile``
     - 114.156 x 133.110 um (releases 1.0 and 1.1: 114.156 x 136.890 um)
     - 15,195 um2 (15,627 um2)
     - the routed tile's 9,082 um2 of cells in the old outline and a routed
       utilization of 62% (1.0 and 1.1: the scanned netlist's 8,340 um2 of
       cells and 12% growth to routing, as a routed trial showed)
   * - ``sajama_fsc``
     - L shape in a 720.144 x 311.040 um box (223,994 um2), with the notch
       of 240.084 x 155.520 um at (480.060, 0)
     - 186,656 um2
     - four tiles across the west two thirds at a pitch of 120.528 um, two
       tile rows and a 32.940 um spine in height, and the southeast notch of
       a third of the width by half the height

The tile's core is 2074 sites (111.996 um) wide, set by the pinwheel of file
and lanes, and 485 rows (130.95 um) high: 9,082 um2 of routed cells at 62%
need 14,648 um2 of core. The routed tile of release 1.2 came out at 9,180 um2
in a 14,666 um2 core, 62.6%. The top's width is three tile pitches and a tile's
width, the core margins and the notch; its height is two tile rows, the
spine, and the core margins.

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
     - Release 1.2 (1.1)
   * - Top registers' mean insertion, SS
     - at most 380 ps
     - clock census of the routed top
     - 423.0 ps (464.1 ps), missed
   * - Tile registers' mean insertion, SS
     - below release 1.0's 230 ps
     - clock census of the routed tile
     - 206.4 ps (204.5 ps)
   * - Port registers against the mean
     - within 30 ps at every corner
     - sign-off ``clocks``
     - pass at both levels
   * - Tile registers against top registers
     - within 15 ps of the mean
     - flow's clock report, flat timing
     - mean +8.1 ps at SS, mean -2.8 ps at FF (1.1: +7.5 and -2.9 ps); met
       by the mean, missed by single tiles at SS (1.2: -2.2 to +24.4 ps,
       1.1: -1.6 to +15.9 ps), census
   * - Clock slew at registers, TT
     - at most 60 ps
     - sign-off ``clocks``
     - pass at both levels
   * - Hold buffers at the top
     - at most 1,500
     - hold census
     - 1,869 (2,606), missed

The release 1.2 figures come from the clock census of its layouts
(``runs/14_hold_recovery.rst``), and those of 1.1 from its release run
(``runs/12_clock_recovery.rst`` gives the attempts and the causes of the
misses).

Scan shift runs on the same trees at 5 ns (Scan chains and hold margins).

Scan chains and hold margins
----------------------------

This section is the plan of release 1.2, which takes hold buffers out at their
causes without giving away any sign-off margin. The sign-off bars stay: 8 ps
of hold uncertainty in every mode's constraints, the 5% derates, and hold met
at FF and SS in both modes at both levels and in flat timing.

Chain order
~~~~~~~~~~~

Each level's chains are stitched by location at placement: a chain takes a
column band, climbs its west half and comes down its east half. Once the
clock tree stands, both levels stitch each chain again by clock leaf
(``flow/common/scan_reorder.tcl``, which the top has used since the layout of
``runs/08_top_hold_buffers.rst``; the tile takes it in 1.2):

* a chain keeps its flops, so its length is unchanged, and its first flop,
  whose scan input stays on the net of ``scan_in[i]``; the buffer that
  drives ``scan_out[i]`` alone takes the new last flop;
* from the first flop the chain walks to the nearest flop of the same leaf
  net until the leaf is done, and then to the nearest flop of any leaf not
  yet taken;
* each flop's scan input hangs on the shift branch of its new predecessor,
  the net that fed that flop's old successor, so that the buffers and
  inverter pairs that placement's repair put between a flop's output and a
  distant scan input keep that load off the functional paths;
* a synchronizer's first stage is kept off a chain's end (the tile has none).

The reorder runs right after the tree is built, before any repair of the
tree stage.

The tile's four chains stay on ``clk`` with their ports, pin edge and pin
order unchanged, so the top's stitching of the tile chains does not change.
Only the flop at each end of a tile chain changes, and with it the scan
arcs of the tile's timing views; the top times the hops into and out of each
tile through those views, and flat timing times them through the netlists.
The scan-shift checks (``checks/scan_shift/``) shift through every chain of
both levels on the new order, and the equivalence proof holds each level
with ``scan_en`` at 0.

A hop between two flops of one leaf is clocked within a few ps at both ends,
and meets hold with the launching flop's clock-to-output, about +14 ps at FF
after the uncertainty (``runs/08_top_hold_buffers.rst``). A hop between
leaves may need a buffer. A leaf's flops may lie on more than one chain, so
a chain has one such hop for each piece of a leaf that it takes, less one.

Hold margins
~~~~~~~~~~~~

A stage that repairs hold does it at both corners, to a margin above the
constraints' 8 ps uncertainty. The stages that may repair it are, at both
levels, the tree stage and global route on estimated wires, and the repair
on extracted wires after detailed routing and the ECO stage on extracted
wires. Each stage writes every endpoint's hold slack at SS and
FF before and after its repair (``flow/common/hold_endpoints.tcl``).

Each margin is set from measurement, by one rule:

* The error of a stage's view is, for each endpoint under 25 ps in that view
  at the end of the stage (the range where any margin acts), the stage's FF
  slack less sign-off's FF slack of the same endpoint on the final layout, on
  sign-off's own extraction, in the worse of the two modes.
  ``flow/hold_margins.py`` reads it from the stage files and sign-off's
  timing reports.
* The target is the least hold slack that sign-off is to show. At the top it
  is 5 ps, this release's aim. At the tile it is 5 ps plus the most that
  flat timing takes from the hold slack of a tile-internal path against the
  tile alone, over every endpoint of every tile instance in both modes,
  since the tile's own sign-off cannot see that loss. When the errors are
  measured again, the loss counts only endpoints under 25 ps in either
  scope, the window of the stage errors.
* A stage on extracted wires (the routed repair and the ECO stage) repairs
  to the target plus the largest error of its view, so that an endpoint that
  it leaves at its margin meets the target at sign-off.
* A stage on estimated wires (the tree stage and global route) would repair
  to the target plus the least error of its view, so that it mends only
  endpoints that miss the target even where its view is as pessimistic as
  measured. Where that margin is zero or less, the stage repairs setup alone
  and leaves hold to the stages on extracted wires, since any hold repair
  there would pad endpoints that sign-off finds met.
* Margins are rounded up to the next 0.5 ps. The errors are measured on
  release 1.1's layouts, whose stages were run again, unchanged, to write the
  files. They are measured once more on the first 1.2 layouts; a margin that
  the new errors would raise is raised once, the levels are built again, and
  what the final layouts show is recorded.

The measurements, the margins they give and the hold buffers that each
margin costs (the endpoints between zero and the margin before a stage's
repair) are in ``runs/14_hold_recovery.rst``.

Tile outline
~~~~~~~~~~~~

The tile's routed utilization stays within 61% to 63% (``make
check-utilization``). Should the recovered cell area take it below 61%, the
outline is derived again at 62% routed, as in Outlines: the core keeps its
2074 sites of width, set by the pinwheel, and takes the rows that the routed
cell area needs at 62%, rounded up to a whole row. The pins keep their edge,
their order and their distances from the tile's west edge. At the top the
tiles keep their columns and their edges on the spine, so the spine, the
6.372 um channels between tiles and the SRAM region do not move, and the
rows that the shorter tiles leave at the die's north and south edges go to
the top's own cells. The top's outline does not move, so both die areas stay
as they are. A tile is never padded with cells to hold its utilization.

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
