Hold recovery
=============

Release 1.2 takes hold buffers out at their causes at both levels. The tile's
scan chains are stitched again by clock leaf once its tree stands, as the
top's are, and every stage's hold margin is set from a measurement of what it
has to cover. The tile's routed utilization then fell under its band, so its
outline was derived again at 62%. This record compares release 1.2 with
release 1.1 (commit ``636b34b``), gives the measurements that set each
margin, and lists what was tried, failed attempts included. The 1.1 column
is the 1.1 column of ``runs/12_clock_recovery.rst``; the 1.2 column comes
from the whole sign-off runs of both levels that recorded ``runs/signoff.csv``
(SIGNOFF PASS, tile 27 checks, top 29) and the clock census, in the working
checkout, on the layouts that the release run of ``runs/15_release_1_2.rst``
built again.

Measurement
-----------

Each stage that may repair hold writes the hold slack of every endpoint at SS
and FF before and after its repair (``flow/common/hold_endpoints.tcl``). To
measure release 1.1, its two levels were built again from the placements of
its release run with only these writes added; both final DEFs came out equal
to the release run's, byte for byte. ``flow/hold_margins.py`` sets each
stage's file against the hold slack that sign-off's timing facts
(``timing/MODE/CORNER/sta.tsv`` of the sign-off run) give the same endpoint on
the final layout, on sign-off's own extraction, in the worse of the two
modes. The error of a stage's view is its slack less sign-off's, on the
endpoints under 25 ps in either view. Since a later repair moves an
endpoint's slack, the error is also given on the endpoints that no later
stage's repair moved by more than 0.5 ps, and the margins are set from those.

``make flat-hold-endpoints`` times the tile's endpoints in the tile alone and
in the flat top (``flow/common/flat_hold_endpoints.tcl``), both in one tool
from sign-off's netlists, parasitics and constraints, with pessimism removal,
at FF in both modes. On release 1.1 the tile alone read a least hold slack
of 12.4 ps, the figure of the tile's sign-off. The layout tool's slack of an
endpoint was within 0.2 ps of sign-off's on 90% of the 15,044 endpoints, and
at most 16.1 ps lower on the rest.

Errors of each stage's view at FF, in ps, on the endpoints that no later
repair moved (``make tile-hold-margins top-hold-margins``; release 1.1 by
``flow/hold_margins.py`` on the files of the rebuilt 1.1 layouts):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile 1.1
     - Tile 1.2
     - Top 1.1
     - Top 1.2
   * - Tree (placement estimate)
     - -10.7 to +9.4
     - -12.5 to +6.1
     - -25.4 to +64.1
     - -15.7 to +32.7
   * - Global route
     - -10.9 to +7.7
     - -9.6 to +7.6
     - -17.6 to +21.2
     - -15.7 to +15.0
   * - Extracted wires, repair after detailed routing
     - (no such stage)
     - -7.4 to +2.5
     - -13.2 to +7.1
     - -8.2 to +9.4
   * - Extracted wires, ECO stage
     - -6.3 to +3.3
     - -7.5 to +2.7
     - -16.4 to +7.2
     - -15.7 to +9.5

Tile alone less flat top, hold slack at FF, in ps, over the tile-internal
endpoints of all eight instances (118,960 in each mode):

.. list-table::
   :header-rows: 1

   * - Mode
     - 1.1, every endpoint
     - 1.1, under 25 ps
     - 1.2, every endpoint
     - 1.2, under 25 ps
   * - ``func``
     - at most 3.2
     - 0.0
     - at most 5.0
     - 0.0
   * - ``scan_shift``
     - at most 3.2
     - 0.0
     - at most 4.9
     - 0.0

The loss over every endpoint comes from one path in each release (88.8 and
67.3 ps of slack alone); no endpoint near the margins loses anything, since
the flat top's clock reaches both ends of a tile-internal path through the
same tile root.

At SS the hold slack of both levels stands far above the window: on the 1.2
layouts no tile endpoint is under 25 ps at sign-off (least 33.3 ps), and at
the top the least is 28.2 ps, with one endpoint in the window that no later repair moved.

Margins
-------

The rule is in the physical plan (Hold margins). The target is the least hold
slack that sign-off is to show: 5 ps at the top and, at the tile, 5 ps and
what the flat top takes from a tile-internal path, 3.2 ps in release 1.1. A
stage on estimated wires would repair to the target plus its least error,
and one on extracted wires to the target plus its largest error.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile 1.1
     - Tile 1.2
     - Top 1.1
     - Top 1.2
   * - Tree
     - 15
     - none (8.2 - 10.7 < 0)
     - 10
     - none (5 - 25.4 < 0)
   * - Global route
     - 15
     - none (8.2 - 10.9 < 0)
     - 10
     - none (5 - 17.6 < 0)
   * - Extracted wires (routed repair and ECO)
     - 0
     - 11.5 (8.2 + 3.3)
     - 5
     - 14 (5 + 8.8)

The top's margin first came out at 12.5 ps (5 + 7.2). Measured again on the
first 1.2 layout, the error on extracted wires reached 8.8 ps, on the input
paths from ``pix_out_ready`` into the output FIFO, whose port budget counts
from a reference register that each tool chooses on its own extraction; the
margin was raised once, to 14 ps. On the final layout the largest error is
9.5 ps (the ECO stage; 9.4 ps after the routed repair), 0.5 ps over what the 14 ps margin covers,, which the plan records and does not chase further. The
tile's margin was not raised: on the first 1.2 layouts its error on extracted
wires was 2.7 ps at most, and the flat top took nothing from an endpoint
under 25 ps.

What each margin costs is the endpoints that were between zero and the
margin before the repair on extracted wires: 816 of 986 endpoints under the
margin at the tile, and 1,427 of 1,568 at the top. Each took one or more hold
buffers.

Scan chains
-----------

``flow/common/scan_reorder.tcl`` now serves both levels. In the tile it found
the first time that placement's repair had put pairs of inverters and
buffers on many shift nets, and the trace that followed buffers alone stopped
after 38 to 291 flops of each 1,864-flop chain; it now follows inverters, and
stops on a scan input behind an odd number of them. A first walk that took
each leaf's flops in a row and the leaves along the old path lengthened the
tile's chain wire by 37% and hung long hops on flop outputs that drive
functional paths: before repair the tree stage read setup at -211.9 ps
(TNS -50,793 ps) against -74.7 ps (-24,834 ps) in 1.1. The walk now goes to
the nearest flop of the same leaf, then to the nearest flop of the next leaf,
and each scan input hangs on its new predecessor's old shift branch, so that
the buffers and inverter pairs that placement put there keep the load off the
functional net. The tile's tree stage then read -110.4 ps (TNS -24,427 ps)
before repair.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Leaf nets
     - Hop wire, um (before the reorder)
   * - tile 0 to 3
     - 1,864, 1,864, 1,864, 1,865
     - 117, 191, 168, 110
     - 4,387, 6,853, 6,695, 4,766 (7,170, 6,626, 6,104, 6,950)
   * - top 32 to 34 (``clk``)
     - 3,325, 3,326, 3,326
     - 217, 256, 257
     - 12,187, 9,687, 10,715 (21,358, 8,625, 14,292)
   * - top 35 (``ring_clk``)
     - 424
     - 28
     - 922 (1,088)

At the top the walk prefers, within 20 um of the nearest leaf, a leaf that the
clock reaches no later at FF, so that the hop does not eat into the launching
flop's clock-to-output. On one tree it took the top's shift-path hold buffers
from 596 to 536. In the tile the same preference took them from 525 to 372,
but it moved the tile's views, and with them the top's synthesis and tree
(below), so the tile keeps the plain nearest-leaf walk.

The scan-shift checks passed on the new order at both levels (36 chains,
70,057 flops, 10,105 shift cycles), and equivalence held at both levels with
``scan_en`` at 0, the fault cases failing as they should.

Tile outline
------------

Without some 4,000 hold buffers the routed tile in the outline of 1.0 and 1.1
had 9,082 um2 of cells in its 15,089 um2 core, 60.2%, under the band of 61% to
63%. At 62% that area needs a core of 14,648 um2; the core keeps its 2074
sites (111.996 um) of width and takes 485 rows (130.95 um), so the die is
114.156 x 133.11 um (15,195 um2 against 15,627). The first layout in it moved
174 of the 175 signal pins, because the pin placer follows the unit regions,
which shrank with the core; the pins are now placed one by one at the places
of releases 1.0 and 1.1, and the tile's LEF gives every signal pin the same
shape as 1.1's. At the top the outline and the 32.94 um spine stay as they
were frozen, the tile rows stand on the spine (y = 5.94 to 139.05 um and
171.99 to 305.10 um), and 14 rows (3.78 um) are left at the die's north and
south edges. Channels stay at 6.372 um.

Results
-------

Times are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Source
   * - Tile outline
     - 114.156 x 136.890 um, 15,627 um2
     - 114.156 x 133.110 um, 15,195 um2
     - settings
   * - Tile routed utilization
     - 62.36%
     - 62.60%
     - ``make check-utilization``
   * - Tile, hold buffers on scan shift
     - 4,357
     - 425
     - census
   * - Tile, hold buffers register to register
     - 1,735
     - 1,773
     - census
   * - Tile, hold buffers on tile inputs
     - 16
     - 8
     - census
   * - Tile, hold buffers in all
     - 6,108
     - 2,206
     - census
   * - Top, hold buffers in core logic
     - 1,326
     - 907
     - census
   * - Top, hold buffers on scan shift
     - 414
     - 616
     - census
   * - Top, hold buffers in the spine
     - 385
     - 171
     - census
   * - Top, hold buffers on SRAM inputs
     - 223
     - 119
     - census
   * - Top, hold buffers on tile outputs
     - 231
     - 22
     - census
   * - Top, hold buffers in the ring and at top ports
     - 26 and 1
     - 31 and 3
     - census
   * - Top, hold buffers in all
     - 2,606
     - 1,869
     - census
   * - Tile, cells placed
     - 67,045
     - 64,459
     - sign-off report
   * - Top, own cells placed
     - 37,776
     - 37,281
     - sign-off report
   * - Tile, SLVT share
     - 22.0%
     - 19.0%
     - ``make check-slvt``
   * - Top, SLVT share
     - 8.7%
     - 7.4%
     - ``make check-slvt``
   * - Tile, setup and hold at SS
     - +19.0 and +34.2
     - +7.1 and +33.3
     - sign-off report
   * - Tile, setup and hold at FF
     - +122.4 and +12.4
     - +121.8 and +12.8
     - sign-off report
   * - Top, setup and hold at SS
     - +32.0 and +24.1
     - +36.9 and +28.2
     - sign-off report
   * - Top, setup and hold at FF
     - +177.3 and +7.7
     - +192.2 and +9.5
     - sign-off report
   * - Flat, setup and hold at SS
     - +20.2 and +24.1
     - +6.3 and +28.2
     - ``make check-flat``
   * - Flat, setup and hold at FF
     - +177.3 and +7.7
     - +192.2 and +9.2
     - ``make check-flat``
   * - Tile, clock and total power
     - 4.294 and 24.937 mW
     - 4.480 and 24.909 mW
     - sign-off report
   * - Top, clock power (own trees)
     - 3.526 mW
     - 3.431 mW
     - sign-off report
   * - Top, total power with tiles and SRAMs
     - 288.362 mW (280.726 in tiles and SRAMs)
     - 288.037 mW (280.505)
     - sign-off report
   * - Static IR drop, tile VDD and VSS
     - 0.42% and 0.49%
     - 0.39% and 0.39%
     - ``make check-ir``
   * - Static IR drop, top VDD and VSS
     - 2.33% and 1.31%
     - 2.33% and 1.31%
     - ``make check-ir``
   * - Static IR drop, sum VDD and VSS
     - 2.75% and 1.80%
     - 2.72% and 1.69%
     - ``make check-ir``
   * - Tile, register insertion at SS and FF
     - 204.5 and 123.2
     - 206.4 and 124.1
     - census
   * - Top, ``clk`` register insertion at SS and FF
     - 464.1 and 301.1
     - 423.0 and 271.5
     - census
   * - Top, tiles' registers against the top's mean at SS and FF
     - +7.5 and -2.9 (tiles -1.6 to +15.9 at SS)
     - +8.1 and -2.8 (tiles -2.2 to +24.4 at SS)
     - census
   * - Top, SRAM clock pins against the registers at SS and FF
     - -30.1 and -13.1
     - -22.6 and -3.4
     - census
   * - Tile and top clock buffers
     - 453; 933 and 60
     - 420; 838 and 49
     - census

Against release 1.1 the tile gave up setup for its recovered cells: the
tree stage no longer pads hold, its SLVT cells go back to LVT down to 21%,
and the tile's sign-off setup at SS fell from +19.0 to +7.1 ps, and the flat
setup at SS from +20.2 to +6.3 ps, on paths inside the tile. Its clock power
rose 4%: the tree is shorter, but the SLVT cells returned to LVT and the
fewer hold buffers left the clock a larger share of a smaller total. Sign-off's
``core_area_um2`` of the top is the box of its rows, which the 14 edge rows
now stretch over the whole core: 219,558 um2 against 120,795 um2; no limit
reads it.

What was tried
--------------

Each attempt was built from the placements and settings named, at eight
threads unless noted, and judged by the flow's figures and the hold census;
the layouts marked with sign-off figures were run through sign-off's
``slack`` check alone.

Tile:

* The reorder with the old buffer-only trace (four threads): chains traced
  only in part (38 to 291 flops), 5,004 hold buffers at the tree stage. The
  trace was extended to inverters.
* Leaf-by-leaf walk along the old path, margins of 1.1 (15, 15 and 0 ps, four
  threads): 1,818 and 599 hold buffers at the tree and global-route stages,
  2,417 in all, SLVT 28.4%, routed utilization 60.8%. The SLVT share rose
  because the long hops cost setup (above).
* The same walk with hold repaired on extracted wires alone to 11.5 ps:
  1,979 hold buffers (324 on scan shift), SLVT 28.6%, 60.4%.
* Nearest-leaf walk on the old shift branches: 2,038 hold buffers (525 on
  scan shift), 63,099 cells, SLVT 24.0%, 60.2%. SLVT stayed above 1.1's
  22.0% because the same SLVT cells are a larger share of fewer cells; the
  return of SLVT cells with slack now aims at 21%.
* Outline of 485 rows with the SLVT return at 21%: 1,997 hold buffers (477 on
  scan shift), 62,963 cells, SLVT 19.2%, 61.6%, but 174 pins moved (above).
* Pins fixed, the layout of this release: 2,206 hold buffers (425 on scan
  shift), 64,459 cells, SLVT 19.0%, 62.6%; sign-off setup +7.1 ps and hold
  +12.8 ps.
* The arrival-preferring walk in the tile as well: 2,052 hold buffers (372
  on scan shift); its views gave the top a different netlist and tree, with
  4,214 hold buffers. Not kept.
* Margin 13.5 ps (the target raised by the 5.0 ps that the flat top took over
  every endpoint): 2,614 hold buffers (669 on scan shift), over the aim of
  2,500. Not kept, since the loss comes from one path with 67.3 ps of slack.
* Margin 8.5 ps (the flat loss taken under 25 ps from the start): 1,773 hold
  buffers (339 on scan shift), 64,026 cells, SLVT 19.1%, 62.4%; its views gave
  the top a tree of 484 ps at SS against 404 ps and 2,883 hold buffers. Not
  kept: the plan sets the tile's margin from release 1.1 and only raises it
  on the new layouts.

Top (each on the tile of this release unless noted):

* Margins from measurement with the nearest-leaf walk, 12.5 ps on extracted
  wires: 1,603 hold buffers (743 core logic, 596 scan shift), SLVT 8.5%;
  sign-off setup +32.9 ps and hold +6.7 ps.
* The same with the arrival-preferring walk: 1,556 hold buffers (536 on scan
  shift), SLVT 7.4%, on the same tree.
* Margin raised to 14 ps, the layout of this release: 1,869 hold buffers
  (907 core logic, 616 scan shift), SLVT 7.4%.
* On the tiles of the attempts above that changed the tile's views, the
  top's synthesis gave another netlist (27,924 and 27,920 cells against
  27,979 here) and the builder another tree: the final stage read the
  registers at 446 and 484 ps at SS against 404 ps, and the top took 4,214 and
  2,883 hold buffers.

The top's hold-buffer count therefore moves by a factor of two with the tree
that its builder happens to give, as ``runs/12_clock_recovery.rst`` found for
the insertion, and every change of the tile's views draws a new tree. The
1.2 figures are those of one such tree.

Against the aims
----------------

.. list-table::
   :header-rows: 1

   * - Aim
     - 1.2
     - Verdict
   * - Tile hold buffers on scan shift at most 800
     - 425 from 4,357
     - met
   * - Tile hold buffers in all at most 2,500
     - 2,206 from 6,108
     - met
   * - Top hold buffers at most 1,500
     - 1,869 from 2,606
     - **missed**, after the attempts above (best 1,556 with a 12.5 ps margin, which the re-measure did not allow)
   * - Tile total power down
     - 24.909 from 24.937 mW
     - met
   * - Top total power with tiles and SRAMs down
     - 288.037 from 288.362 mW
     - met
   * - Tile and top placed cells down
     - 64,459 from 67,045; 37,281 from 37,776
     - met
   * - SLVT share not up
     - tile 19.0% from 22.0%, top 7.4% from 8.7%
     - met
   * - Sign-off setup positive at SS at both levels
     - tile +7.1, top +36.9 ps
     - met
   * - Sign-off hold at FF at least +5 ps at both levels and flat
     - tile +12.8, top +9.5, flat +9.2 ps
     - met
   * - Every locked limit holds
     - SIGNOFF PASS at both levels, ``lock`` passed
     - met

The top's hold buffers are 907 in core logic, where two registers on leaves
that part high in a tree of 423 ps lose the 5% derates, and 616 on scan
shift, where a chain passes from leaf to leaf; the 14 ps margin that covers
the flow's largest error sends 1,427 endpoints that met hold to repair.

Pictures
--------

``make pictures tile-picture top-picture`` drew the placed and routed
layouts of both levels of release 1.2 (``blend_tile_placed.png``,
``blend_tile_routed.png``, ``sajama_fsc_placed.png``,
``sajama_fsc_routed.png`` and ``sajama_fsc_small.png`` beside this record).
The top shows the shorter tiles on the spine and the free rows along the
north and south edges.

.. image:: sajama_fsc_small.png

.. image:: blend_tile_routed.png
   :width: 50%

Not checked or left open
------------------------

* The margins were measured on one layout of each release; the largest error
  of one stage rests on a single endpoint.
* The top's hold-buffer count depends on which tree the builder gives, and
  no attempt here made the tree itself less sensitive.
* The 14 rows at the die's north and south edges, west of the northeast
  region, hold 154 of the top's cells in this layout: the 36 buffers of the
  scan outputs, whose pins are on the south edge, and 118 repair buffers.
  They were not blocked, and no check judges them.
