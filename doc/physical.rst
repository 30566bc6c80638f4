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

Functional ECO of release 1.3
-----------------------------

Release 1.3 sets bit 63 of the pixel beat on the last beat of every block
(the specification, Pixel stream). The change is made as a hardened block
takes one: on release 1.2's routed top, with the tile untouched. The RTL,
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
