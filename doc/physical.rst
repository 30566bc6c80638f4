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

From release 1.4 the ECO stage and the final reports time the wires on
sign-off's own extraction (the open extractor with sign-off's settings, on a
DEF of the database), since the layout tool's extraction read the top's
clock nets about 12% lighter and its FF hold from the tiles' outputs up to
18.6 ps better than sign-off's. On that extraction the stage's timer reads
sign-off's slack to 0.1 ps, so its margin is the target and 0.5 ps, 5.5 ps at
both levels, and it mends each endpoint under it with a buffer at the pin as
long as there are at most 100 of them. The routed stage keeps the layout
tool's extraction, and its margin was measured again on the first 1.4
layouts: 2.4 ps of error at most in the tile, with nothing taken by the flat
top, which gives 7.5 ps; at the top the error reached 18.6 ps on the tiles'
outputs and 14.7 ps from ``splat_in_valid``, both the extraction's, with 99%
of endpoints within 8.9 ps, so the top keeps 14 ps and the ECO stage mends
the rest (``runs/18_spare_cells.rst``).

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

Spare cells
-----------

Release 1.4 is a new base of both levels. It takes the block-last change into
the RTL and adds clusters of spare cells, so that a later change of function
can be made in the metal and via layers alone, with the base layers (the
cells and their places, fill included) unchanged.

Mix
~~~

A cluster is a row of cells that stands together, with two tie cells of its
own. The mix covers the gates that small changes are made of, and the flop
is the level's scan-flop type.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Tile
     - Top
   * - Inverter
     - INVx1
     - 2
     - 4
   * - Buffer
     - BUFx2
     - 2
     - 2
   * - Two-input NAND
     - NAND2x1
     - 3
     - 3
   * - Two-input NOR
     - NOR2x1
     - 3
     - 3
   * - AOI21
     - AOI21x1
     - 1
     - 1
   * - OAI21
     - OAI21x1
     - 1
     - 1
   * - XOR
     - XOR2x2
     - 3
     - 4
   * - Scan flop
     - SDFHx1
     - 1
     - 2
   * - Tie high and tie low
     - TIEHIx1, TIELOx1
     - 2
     - 2
   * - Cells, width
     -
     - 18, 7.128 um
     - 22, 9.396 um
   * - Area
     -
     - 1.925 um2
     - 2.537 um2

Every cell is LVT, like the level's flops and clock cells. The x1 sizes are
the smallest that the levels' repair may use, and XOR2x2 is narrower than
XOR2x1. XOR gates come three or four to a cluster, since the two common small
changes are built from them: a changed table entry flips each differing
output bit by an XOR with the entry's decode, and an equality term that turns
a less-than into a less-or-equal takes one XOR a bit.

Grid and reach
~~~~~~~~~~~~~~

The placement stage creates the clusters after global placement, once the
scan chains are stitched and the reset synchronizers' first stages have moved
to their pins, and detailed placement legalizes them with the rest
(``flow/common/spares.tcl``). Each unit region is cut into boxes of at most
the pitch on a side, and a cluster stands at each box's centre. At the top,
the pixel-output registers get a cluster at their centroid. Registers still
farther than the aim from every cluster then get one of their own, at the
register nearest the centre of each grid box's uncovered registers, on a grid
of the pitch and then of finer ones. Once legalized, the spares are held in
place (FIRM), since later legalizations moved loosely connected cells up to
36 um and split clusters in two.

.. list-table::
   :header-rows: 1

   * - Setting
     - Tile
     - Top
   * - Pitch, and aim at creation (Manhattan)
     - 30 um
     - 40 um
   * - Reach that the check allows
     - 35 um
     - 45 um
   * - Spread of a cluster's cells from its centre
     - 10 um
     - 10 um
   * - Regions
     - accumulator file (2 x 2 boxes), four lane strips (1 x 3 each),
       feed and drain band (4 x 1)
     - ring (3 x 1), feeder (2 x 1), queues (1 x 1)

A box of at most 30 um a side puts every point of it within 30 um of its
centre, and a register that placement leaves outside its region's box
(between a region's edge and the core's) is at most 3 um farther. The reach
keeps a change's new wires short against the clock. At SS a 45 um wire on
M2 to M4 behind a BUFx2 adds about 25 ps to a path (7.8 fF at 2.6 ps/fF, and
the wire's own 6 ps), a thirtieth of the period. A change of usual size, 20
to 50 gates, takes the clusters within two reaches of its registers: 4 to 6
clusters in the tile, 60 to 90 gates, and at the top 6 to 10 clusters in the
register-dense spine and filter band.

Connections
~~~~~~~~~~~

* Every input of a spare gate is on a tie net of its own cluster: NAND and
  AOI inputs on the high tie, the rest on the low one, so every output is at
  a steady level. A tie net runs only within its cluster, so an input can be
  cut loose from it by removing one via or wire beside the cell.
* Every spare output is left open.
* The spare gates, the tie cells and the tie nets are don't touch, so that
  timing repair, resizing and buffer removal leave them alone. The scan
  reorder's sweep of idle buffers skips don't-touch cells.
* Spare flops are not don't touch, since the tree builder stops on a
  don't-touch sink. Their clock pins are put on the root nets of the clocks
  whose registers lie within reach of the cluster, the clock with most
  registers first and the second flop on the other clock where it has
  registers within reach too, ahead of every clock gate. The tree builder
  then hangs each one on an ungated leaf near it. Every register has a spare
  flop on its own clock within reach.
* Spare flops are on no scan chain: the chains are stitched before the
  spares exist, and the reorder follows the chains from their ports. D, SI
  and SE are on the low tie, and a spare flop has no reset.

Using a spare flop
~~~~~~~~~~~~~~~~~~

Nearly every register of both levels is behind a clock gate (95% in the
tile), and a spare flop is not. A spare flop that takes the place of a gated
register holds its value with a mux on D, ``D = enable ? next : Q``, built
from QN with a NAND2 and an OAI21 (or an AOI21 and two inverters), and the
gate's enable is wired to it. A flop that must be reset takes the level's
synchronized reset into that term. A flop that must be scanned is stitched
between two flops of a leaf near it, which lengthens that chain by one; in the
tile that changes one chain of every tile at the top, so the top's shift
test and the chain lengths in the integration notes change with it.

Limits
~~~~~~

The spares serve changes on paths that have the slack for them. The tile's
exp tables are merged by synthesis into the lanes' multiply cones, so their
outputs are no nets of the layout. A changed entry is made on the paths from
the E4 to the E5 registers, with its decode and XOR gates in clusters up to
70 um away, which adds 80 to 120 ps at SS; only paths with that much slack
can take it, and a change that does not fit needs a new base. A less-than
comparison turns into a less-or-equal with one XOR a bit and a reduction tree
(about 32 gates for 16 bits), which the clusters within two reaches of the
feeder hold (six clusters, 24 XOR gates); the 25-bit comparisons of the ring
map need the comparator's least significant stage changed instead.

Count and cost
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Clusters
     - 20
     - 26
   * - Cells
     - 360
     - 572
   * - Area
     - 38.5 um2, 0.42% of the tile's cells
     - 66.0 um2, 0.97% of the top's own cells
   * - Spare flops on the clock tree
     - 20 (160 in the eight tiles)
     - 52 (45 on ``clk``, 7 on ``ring_clk``)

The tile's figures are those of its layout since release 1.4, and the top's
those of release 1.5's layout.

The tile's routed utilization was 62.6% in release 1.3, and the spares add
0.26 points of its 14,666 um2 core, so the tile keeps its outline as long as
its repairs do not grow.

Power
~~~~~

The spares' cost is their flops' clock load and the leakage of all of them;
their data inputs never switch. At TT, which sign-off's power figure uses,
an SDFHx1 takes 1.71 uW of internal power at 1.35 GHz, and about 2 uW more
for its clock pin and 3 fF of leaf wire. A cluster leaks about 10 nW. The
estimate for the spares of both levels, with the eight tiles, is
214 flops at 4 uW and 2 uW of leakage, 0.86 mW, and the aim is that total
power with tiles and SRAMs rises by no more than that.

Functional ECO of release 1.3
-----------------------------

Release 1.3 set bit 63 of the pixel beat on the last beat of every block
(the specification, Pixel stream). Release 1.4 has the change in its RTL, and
this section describes how release 1.3 made it, which its own commit still
builds. The change was made as a hardened block takes one: on release 1.2's routed top, with the tile untouched. The RTL,
benches, model, constraints and layout scripts of release 1.2 stay as they
are, so that make still builds release 1.2's databases from the same
checkout, and the ECO starts from the top's final database that they give.

Change
~~~~~~

The output queue of the reconstruction filter grows from 63 to 64 bits. At
its input, bit 63 is ``pixel_line == 15 && pixel_index == 15``, taken from
the interpolation stage's registers beside the flags, and the pixel port
register takes the queue's bit 63 as it takes bits 62:0. The patch is
``eco/10_block_last_rtl.patch``; ``make eco-source`` applies every patch in
``eco/`` to a copy under ``build/eco/src`` and writes its design description,
``build/eco/design.json``.

Synthesis of the patched copy with the top's own script and views gives
10 registers more and 17 cells more than release 1.2's netlist, but gate and
net names differ across the whole netlist, since synthesis starts afresh.
The ECO therefore takes only the cones of the new logic.

Method
~~~~~~

``flow/sajama_fsc_eco/cones.tcl`` reads the patched netlist and finds, by
query:

* the new registers, as those of the patched register list that the frozen
  one lacks (every frozen register must still be there);
* the endpoints that the new registers feed, which must be new registers or
  output ports (here ``pix_out_data[63]``); an existing register whose input
  changed would stop the stage;
* the fan-in cone of each such endpoint, back to registers, clock gates,
  macros and input ports.

``flow/sajama_fsc_eco/change.tcl`` then edits the routed top:

1. The tie cell behind the port buffer of ``pix_out_data[63]`` is removed,
   and the cone's output drives the buffer's input. The port, its buffer and
   its pin do not change.
2. Each new register is created as the scan flop of its synthesized drive
   and Vt (``SDFHx1``), under its synthesized name, so that sign-off pairs it
   with the RTL. Logic cells are copied under the prefix ``eco_``, and nets
   that the cones create take the same prefix.
3. A pin on a frozen net (a register's output) is connected to the nearest
   net of that register's buffer tree, buffers and inverter pairs included,
   since each carries the same value.
4. Fill is removed, and each new cell starts among its neighbours (a
   register among the flops of its clock gate) and is drawn to the cells it
   shares nets with. Detailed placement then legalizes the new cells alone,
   every start cell locked, and the stage stops if any start cell moved.
5. Each register is hung on a leaf of its clock gate's tree and stitched
   into that leaf's scan chain (below).
6. The nets that gained or lost a pin lose their wires, and incremental
   global routing and detailed routing route them again. The rows are
   filled again.

The repair stage (``flow/sajama_fsc_eco/repair.tcl``) then times the result
on extracted wires and repairs what misses with the top's ECO procedure
(``flow/common/eco.tcl``) and the top's measured hold margin of 14 ps. Every
start cell is held (don't touch) during the repair, so that only the
change's cells may be resized and no start cell is legalized again. The top's
final stage writes the database, DEF, netlist and GDS into
``build/flow/sajama_fsc_eco``.

Cells and nets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Logic
     - Flops
     - Logic cells
   * - Bit 63 at the queue's input (two AND4, an AND2, eight inverters)
     - 9, one in each queue slot
     - 11
   * - Read of bit 63 from the slot at the read pointer
     -
     - 23
   * - Pixel port register and its synchronous reset
     - 1
     - 4
   * - Output inverter ahead of the port buffer
     -
     - 1
   * - Total
     - 10
     - 39

The change thus adds 49 cells and removes one tie cell. It routes 86 nets
again: the 48 nets that it creates, and 38 frozen nets that gain or lose a
pin (the nine slots' and the output register's clock leaves, the shift nets
where the new flops join their chains, the scan-enable nets, the outputs of
the pixel line, pixel index, read pointer and reset trees, and the port
buffer's input).

Region
~~~~~~

Every new cell lies in the reconstruction filter's output corner, between
the notch's north edge (about y = 155.5 um) and the row-buffer SRAMs, in the box
from x = 625 to 670 um and y = 155 to 215 um that also holds the pixel port
registers, the queue's slots and the interpolation registers that give line
and index. In release 1.2's final layout the cells of that box fill 46% of
its rows, so fill sites are free near every new cell.

Clock
~~~~~

Each slot's flops sit on that slot's clock gate, and the port register on
the output gate. The new flop hangs on the leaf net of its gate's tree whose
nearest flop is closest, so it takes that leaf's arrival, within a few ps of
its neighbours'. No clock buffer is added, and the tree keeps its shape.

Scan
~~~~

Each new flop joins the chain of its leaf by the reorder's rule
(Scan chains and hold margins): it goes after the nearest flop of the same
leaf whose successor is a flop of the same leaf too, takes the shift branch
that fed that successor, and feeds the successor directly. No chain changes its first or
last flop or its ports. The ten flops fall into chain 34, which grows from
3,326 to 3,336 flops; chains 32, 33 and 35 keep 3,325, 3,326 and 424. Each
new hop joins two flops of one leaf, so it meets hold with the flop's own
clock-to-output. The scan-shift check shifts through every chain of the
ECO'd top at those lengths.

Timing
~~~~~~

The new paths are short against the 740.7 ps period: line and index
registers through three levels to the slot flops, the slots and read
pointer through four levels to the port register, and the port register
through one inverter and the port buffer to ``pix_out_data[63]``, under the
same 330 ps output budget as bits 62:0. The port register is clocked by the
output gate like the other 63 bits, so the port's skew check sees one more
register of the same group. Hold of the new paths is repaired at FF and SS
on extracted wires to 14 ps, the top's margin, and sign-off then needs
setup positive at SS and hold at least +5 ps at FF, at the top and in flat
timing.

Frozen figures
~~~~~~~~~~~~~~

The ECO's sign-off configuration (``signoff/sajama_fsc_eco.toml``) takes the
patched copy as its design, the resynthesized patched netlist as its
synthesized netlist and the ECO's layout as its final one, and includes the
top's locked limits. Its ``[frozen]`` table starts from release 1.2's final
DEF and keeps the ports, the pin shapes, the pin order, the outline and
placement: no start cell may move or go, except the tie cell that the change
replaces. It does not keep the netlist, the clock tree, the base layers or
the logic, which the change alters. Fill is not counted.

Its goals bound the frozen figures by the plan's counts with an allowance
for repair and for the router. Repair adds at most one net with each buffer.
The router may rip up and rewire a neighbour where a changed net crosses it,
so about one neighbour is allowed for each changed net:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Allowance
     - Goal
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_added``
     - 49
     - 20 repair buffers
     - at most 69
   * - ``cells_removed``
     - 1
     - 0
     - at most 1
   * - ``cells_resized``
     - 0
     - 20
     - at most 20
   * - ``nets_rerouted``
     - 86
     - 20 for repair, 89 neighbours
     - at most 195

Equivalence
~~~~~~~~~~~

Sign-off's ``equiv`` proves the ECO'd netlist equal to the resynthesized
patched netlist register by register, the new registers included, since
they keep their synthesized names, and ``rtl`` compares it with the patched
RTL. Scan is compared in functional mode, with ``scan_en`` held at 0, as at
release 1.2.
