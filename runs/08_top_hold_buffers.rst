Hold buffers at the top
=======================

The routed top of commit 658514d carried 13,129 hold buffers, over a quarter of its
48,471 cells. ``make top-hold-census`` (``flow/common/hold_census.tcl``) follows each one
back to its driver and forward to its first load, and puts it under one interface. Both
layouts below start from the same placement; the figures are the flow's own, on extracted
wires at SS and FF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Before
     - After
   * - Scan shift (a flop's output to the next flop's scan input)
     - 9,325
     - 603
   * - Core logic, register to register
     - 1,752
     - 1,416
   * - Spine (feed and drain pipes)
     - 1,437
     - 1,432
   * - SRAM inputs
     - 276
     - 238
   * - Tile outputs
     - 229
     - 144
   * - Ring
     - 109
     - 133
   * - Top ports
     - 1
     - 17
   * - Tile inputs, SRAM outputs
     - 0
     - 0
   * - All
     - 13,129
     - 3,983

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after routing
     - 48,471
     - 39,875
   * - SLVT share
     - 10.1%
     - 14.3%
   * - Setup slack at SS
     - +3.5 ps
     - +10.3 ps
   * - Hold slack at SS, FF
     - +8.1 ps, +5.3 ps
     - +5.4 ps, +5.2 ps

The layout of commit 1c4d48e, which adds the filter FIFO's change, the ECO
stage and the reset synchronizers at their pins, was placed afresh and carries
4,409 hold buffers in 40,388 cells (census of ``make top-hold-census`` on its
final database): 840 on shift paths, 2,179 in core logic, 626 on SRAM inputs,
408 in the spine, 296 on tile outputs, 55 in the ring and 5 at top ports. Its
ECO stage found hold met with the 5 ps margin at both corners and changed
nothing.

Scan shift
----------

Placement stitches the chains by location, before the clock tree exists: each chain takes
a column band and climbs its west half, then comes down its east half, sorted by height. So
most shift hops joined flops on different leaf nets. With the hold buffers taken out, 1,203
of the 10,401 scan inputs missed hold at zero margin and 5,800 were under the 10 ps margin
that the tree stage repairs to. The worst hop, from ``u_splat_feeder`` into ``u_feed_pipe``,
launched at 337 ps and captured at 390 ps at FF, 53 ps apart, and flop-to-flop it had only
the flop's 29 ps clock-to-output against that.

Flops on one leaf net are clocked within a few ps of each other, and a hop between them
meets hold with the clock-to-output alone (about +14 ps at FF after uncertainty, hold time
and pessimism). ``flow/common/scan_reorder.tcl`` now stitches each chain again once the tree
stands: it keeps the chain's flops and ends, takes each leaf net's flops in a row, and orders
the leaves along the old path. The 3,325-flop chains of ``clk`` run over 281 to 334 leaf
nets, so only the hops between leaves can still need a buffer. The tree stage then found
1,045 endpoints under its margin instead of 6,648, and hold buffers fell by 9,146.

Register to register
--------------------

The remaining 2,850 buffers in the core and the spine sit on direct register-to-register
paths. The clock tree is 14 to 16 stages deep because the top's registers are balanced to
the tiles' own, 257 ps inside each tile at SS, which puts them at about 604 ps at SS and
362 ps at FF. Two registers' clock paths part after about 120 ps at FF, and the 5% OCV on
the rest, less the reconvergence credit, costs some 20 to 35 ps of hold. The feeder to feed
pipe hop above still needed 19 ps at FF and 10 ps at SS without buffers.

One attempt to cut this by clocking failed and was dropped. Each clock gate whose registers
lay more than 8 ps off the registers' mean at SS was moved to the nearby ungated tree net
that brought them closest to it. Only 4 of 248 gates were off by that much on estimated
wires, and the routed result had 4,101 hold buffers and +3.7 ps of setup, worse on both
counts. The skew behind these paths shows up only once the tree is routed, and the
pessimism belongs to the depth of the tree. A shorter tree, with the tiles on a branch of
their own and the top's registers on a trunk that they share down to a shallow tree, is the
cause's remedy; it was not tried.

SRAM inputs
-----------

The SRAMs' 238 buffers are on address, data and enable inputs, whose hold time in the
typical-only view carries the 10% derate. The SRAM clock pins hang within a few ps of the
registers' mean (``runs/06_top_routed.rst``). Clocking them earlier would trade setup on the
address and data paths for these buffers, and was not tried.

Not checked here
----------------

These are the flow's figures. The sign-off figures of the same layout are in the record of
the closing run. The census names the interface by the first load and the driver only, so a
buffer on a net that feeds both a scan input and a data input is counted under scan shift.
