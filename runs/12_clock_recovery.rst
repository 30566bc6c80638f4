Clock recovery
==============

Release 1.1 rebuilds the clock trees of both levels, the tile's and the top's,
to cut insertion delay, hold buffers and clock power. This record compares it
with release 1.0, which is commit ``d6a44ad``. The 1.0 column comes from the
release run of ``d6a44ad`` (``runs/11_release.rst``) and the 1.1 column from
the release run of ``636b34b`` (``runs/13_release_1_1.rst``), each either
measured by the clock census on that run's final layouts or read from that
run's sign-off reports.

Measurement
-----------

``make tile-clock-census`` and ``make top-clock-census`` read a level's final
database and the parasitics that its sign-off extracted, one corner to a
session (SS, then FF). At the top each session also loads the SRAM view and
the tile's view of its corner. The clocks are propagated on the functional
constraints, and each census is written to ``clock_census.txt`` beside the
level's flow results. The figures of power, slack, cells and IR drop are
taken from the level's sign-off report. The census stops when an input or a
figure is missing, when a clock net has no parasitics, when a register lies
off its tree and when a tree holds a cell other than a buffer, an inverter
or a clock gate. ``make clock-census-fault`` shows it stopping on a sign-off
report without ``clock_power_mw``.

For the 1.0 column the census ran on copies of the release run's final
databases, tile views, sign-off parasitics and sign-off reports, with
``THREADS=4``. Each level took 7 s. For the 1.1 column it ran in the release
run's own checkout after that run, also with ``THREADS=4``. The fault case
passed::

    census: build/census_faults/report.json has no figure clock_power_mw
    PASS  fault/census_report: the census failed

Insertion is the rising arrival at a clock pin, midway between its early and
late arrival under the 5% OCV derates, as in the flow's clock report. A
tile's registers are timed at the top as the arrival at the tile's clock pin
plus the insertion of the tile's view at that pin's slew. Stages are the
buffers, inverters and clock gates between the clock port and a sink. The
hold buffers are put under an interface by the nearest driver and load that
are not hold buffers themselves. In the tile a buffer on a path from an input
port through logic is therefore counted as register to register. The tile's
hold buffers carry the same ``hold`` prefix as the top's. The 6,163 in the
database are the 5,381 that the tree stage inserted and the 782 of the
routing stage, and the ECO stage added none.

Results
-------

Times are in ps, the least and largest in parentheses. Power is that of the
sign-off workload at the signed-off period of 740.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Source
   * - Tile, register insertion at SS
     - 230.3 (220.8 to 249.5)
     - 204.5 (190.3 to 221.8)
     - census
   * - Tile, register insertion at FF
     - 136.0 (129.1 to 146.2)
     - 123.2 (114.1 to 134.9)
     - census
   * - Top, ``clk`` register insertion at SS
     - 532.8 (507.9 to 574.6)
     - 464.1 (443.3 to 492.7)
     - census
   * - Top, ``clk`` register insertion at FF
     - 322.7 (306.9 to 347.3)
     - 301.1 (287.0 to 322.9)
     - census
   * - Top, ``ring_clk`` register insertion at SS
     - 215.1 (207.6 to 218.3)
     - 199.0 (190.2 to 205.3)
     - census
   * - Top, ``ring_clk`` register insertion at FF
     - 127.7 (123.6 to 130.0)
     - 124.1 (119.1 to 129.4)
     - census
   * - Top, tile pin arrival at SS
     - 279.9 (275.4 to 284.0)
     - 250.4 (241.3 to 258.6)
     - census
   * - Top, tile pin arrival at FF
     - 171.1 (166.2 to 175.4)
     - 163.5 (162.6 to 164.1)
     - census
   * - Top, tile registers at SS (view's insertion 256.3 and 221.2)
     - 536.2 (531.8 to 540.2)
     - 471.6 (462.5 to 480.0)
     - census
   * - Top, tile registers at FF (view's insertion 149.8 and 134.7)
     - 320.8 (316.0 to 325.2)
     - 298.2 (297.3 to 298.7)
     - census
   * - Top, SRAM clock pins at SS
     - 541.6 (506.6 to 572.9)
     - 434.0 (415.8 to 447.6)
     - census
   * - Top, SRAM clock pins at FF
     - 329.3 (313.9 to 345.0)
     - 288.0 (271.6 to 298.3)
     - census
   * - Tile, stages to registers
     - 6.03 (6 to 7)
     - 6.12 (6 to 7)
     - census
   * - Top, ``clk`` stages to registers
     - 13.02 (12 to 14)
     - 11.52 (11 to 12)
     - census
   * - Top, ``clk`` stages to tile pins
     - 6 (6 to 6)
     - 6 (5 to 7)
     - census
   * - Top, ``clk`` stages to SRAM pins
     - 10.83 (10 to 12)
     - 9.08 (9 to 10)
     - census
   * - Top, ``ring_clk`` stages to registers
     - 6.88 (6 to 8)
     - 7 (7 to 7)
     - census
   * - Tile, clock buffers
     - 685
     - 453
     - census
   * - Top, clock buffers (``clk``, ``ring_clk``)
     - 1,523 and 52
     - 933 and 60
     - census
   * - Tile, clock gates
     - 92
     - 92
     - census
   * - Top, clock gates (``clk``, ``ring_clk``)
     - 248 and 2
     - 248 and 2
     - census
   * - Tile, clock wire
     - 25,055 um
     - 24,405 um
     - census
   * - Top, clock wire (``clk``, ``ring_clk``)
     - 29,927 and 831 um
     - 28,457 and 848 um
     - census
   * - Tile, hold buffers on scan shift
     - 4,266
     - 4,357
     - census
   * - Tile, hold buffers register to register
     - 1,881
     - 1,735
     - census
   * - Tile, hold buffers on tile inputs
     - 16
     - 16
     - census
   * - Tile, hold buffers on tile outputs and port to port
     - 0 and 0
     - 0 and 0
     - census
   * - Tile, hold buffers in all
     - 6,163
     - 6,108
     - census
   * - Top, hold buffers in core logic
     - 2,239
     - 1,326
     - census
   * - Top, hold buffers on scan shift
     - 881
     - 414
     - census
   * - Top, hold buffers on SRAM inputs
     - 566
     - 223
     - census
   * - Top, hold buffers in the spine
     - 438
     - 385
     - census
   * - Top, hold buffers on tile outputs
     - 332
     - 231
     - census
   * - Top, hold buffers in the ring
     - 51
     - 26
     - census
   * - Top, hold buffers at top ports
     - 2
     - 1
     - census
   * - Top, hold buffers on SRAM outputs and tile inputs
     - 0 and 0
     - 0 and 0
     - census
   * - Top, hold buffers in all
     - 4,509
     - 2,606
     - census
   * - Tile, cells placed
     - 67,456
     - 67,045
     - sign-off report
   * - Top, own cells placed
     - 41,191
     - 37,776
     - sign-off report
   * - Tile, clock power
     - 4.208 mW
     - 4.294 mW
     - sign-off report
   * - Tile, total power
     - 25.090 mW
     - 24.937 mW
     - sign-off report
   * - Top, clock power (own tree)
     - 3.777 mW
     - 3.526 mW
     - sign-off report
   * - Top, total power (with 281.952 mW in the tiles and SRAMs)
     - 289.891 mW
     - 288.362 mW (280.726 mW in the tiles and SRAMs)
     - sign-off report
   * - Tile, setup and hold slack at SS
     - +14.5 and +26.4
     - +19.0 and +34.2
     - sign-off report
   * - Tile, setup and hold slack at FF
     - +121.1 and +12.1
     - +122.4 and +12.4
     - sign-off report
   * - Top, setup and hold slack at SS
     - +40.3 and +23.3
     - +32.0 and +24.1
     - sign-off report
   * - Top, setup and hold slack at FF
     - +184.2 and +8.0
     - +177.3 and +7.7
     - sign-off report
   * - Tile, SLVT share
     - 28.7%
     - 22.0%
     - census, as in the final stage's log
   * - Top, SLVT share
     - 6.4%
     - 8.7%
     - census, as in the final stage's log
   * - Tile, static IR drop
     - 0.43%
     - 0.49%
     - sign-off report
   * - Top, static IR drop
     - 2.33%
     - 2.33%
     - sign-off report

The tile's clock buffers are 103 BUFx4, 474 BUFx6f, 7 BUFx8 and 101 BUFx12,
all LVT. The top's ``clk`` tree has 313, 709, 181 and 320 of them, and its
``ring_clk`` tree 7, 5, 7 and 33. Neither tree has an inverter, and every
clock gate is an ICGx1.

In 1.1 the tile's clock buffers are 368 BUFx6f, 59 BUFx12f and 26 BUFx16f,
and its 92 gates ICGx8DC. The top's ``clk`` tree has 689 BUFx6f, 76 BUFx12f
and 161 BUFx16f, the 7 BUFx4 delay buffers of the tile columns, and 248
ICGx5 gates; its ``ring_clk`` tree has 2 BUFx6f, 24 BUFx12f, 34 BUFx16f and
2 ICGx5. All are LVT, and neither level has a clock inverter.

Against the aims
----------------

.. list-table::
   :header-rows: 1

   * - Aim
     - 1.1
     - Verdict
   * - Top's mean register insertion at SS at most 380 ps (from 521 on the
       flow's extraction, 532.8 on sign-off parasitics)
     - 464.1 ps on sign-off parasitics, 450.9 on the flow's extraction
     - missed, after the attempts below; cause in K1 and K2 of the design
       review
   * - Tile's mean register insertion at SS down
     - 204.5 ps from 230.3
     - met
   * - At most 1,500 hold buffers at the top
     - 2,606 from 4,509
     - missed, after the attempts below
   * - Clock power of each level down
     - tile 4.294 mW from 4.208; top 3.526 mW from 3.777
     - met at the top, missed at the tile by 2% after three tile builds
   * - Total power of the top with its tiles down
     - 288.362 mW from 289.891
     - met
   * - Cell count and SLVT share down or equal
     - tile 67,045 from 67,456 and 22.0% from 28.7%; top 37,776 from 41,191
       and 8.7% from 6.4%
     - met at the tile; at the top the cells are down and the SLVT share is
       up, a miss
   * - Setup and hold positive at both levels, both modes, SS and FF
     - tile +19.0 and +12.4 ps, top +32.0 and +7.7 ps at the worst corner
     - met (sign-off ``slack``)

The top's synthesis reads the tile's slow view for its estimate, so with the
new tile its netlist moved too: 27,958 cells against 27,965.

Parasitics
----------

The insertion depends on which extraction is read. The sign-off extraction
sets via resistances of its own. On it the top's registers arrive 11 ps later
at SS than on the flow's extraction. With an empty
``TOP_CENSUS_PARASITICS`` the census extracts the wires as the flow does and
repeats the final stage's clock report:

.. list-table::
   :header-rows: 1

   * - Insertion at SS, mean
     - Sign-off parasitics
     - Flow's extraction
   * - Tile registers
     - 230.3
     - 232.3
   * - Top ``clk`` registers
     - 532.8
     - 521.4
   * - Top, tile pins
     - 279.9
     - 269.4

The sign-off report of the top gives 532.8 ps as its clock arrival at SS,
the same as the census. The 1.1 column is read from sign-off parasitics
too. On the 1.1 top the sign-off extraction reads the registers at 464.1 ps
at SS, and the flow's final stage at 450.9 ps.

At FF the flow's final stage gives the tile's view an insertion of 151.9 ps
where the census gives 149.8 ps. The final stage loads both corners at once,
and the slew at which it looks up the fast view is the larger of the two
corners' (21.3 ps at ``u_tile0/clk``, the slow one). With FF alone loaded the
pin's slew is 12.0 ps. The final stage was left as it is.

Open
----

The census holds a sign-off SPEF to the database only on the clock nets,
where every driver must have parasitics. The SRAM power in the top's total
is the estimate of 3 mW each.

Flow figures along the way
--------------------------

The figures below are the flow's own, from the final stage's clock report
and the hold census on the flow's extraction, for release 1.0 (the release
run of ``d6a44ad``), for the layouts of commit ``625f294`` built with ``make
top-final`` from a clean build folder, and for those of ``5352e3d``, which
release 1.1 (``636b34b``) builds unchanged. They are not sign-off figures:
the census on sign-off parasitics reads the top 11 to 13 ps later at SS than
the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - 1.0
     - ``625f294``
     - ``5352e3d``
   * - Tile, register insertion at SS, mean (least to largest)
     - about 230 (sign-off parasitics)
     - 205.7 (191.2 to 223.4)
     - unchanged
   * - Tile, register insertion at FF, mean
     - 136.0 (sign-off parasitics)
     - 123.6 (114.4 to 134.9)
     - unchanged
   * - Tile, clock buffers and gates
     - 685 and 92 ICGx1
     - 453 and 92 ICGx8DC
     - unchanged
   * - Tile, view's insertion at SS (``max_clock_tree_path`` at 20 ps)
     - 256.3
     - about 222
     - unchanged
   * - Tile, hold buffers (scan shift, register to register, inputs)
     - 4,266, 1,881, 16
     - 4,357, 1,735, 16
     - unchanged
   * - Tile, setup at SS and hold at FF after the ECO stage
     - +14.5 and +12.1 (sign-off)
     - +16.4 and +12.9
     - unchanged
   * - Tile, cells and SLVT share
     - 67,456 and 28.7%
     - 67,045 and 22.0%
     - unchanged
   * - Top, ``clk`` register insertion at SS, mean
     - 521.4 (496.9 to 560.5)
     - 453.7 (432.3 to 489.3)
     - 450.9 (430.9 to 480.3)
   * - Top, ``clk`` register insertion at FF, mean
     - 311.9
     - 291.1 (277.3 to 322.4)
     - 289.3 (276.3 to 311.7)
   * - Top, tile registers against the top registers' mean, SS and FF
     - +4.3 and +1.3
     - -18.9 and -15.4
     - +9.4 and +0.2
   * - Top, SRAM clock pins against the mean, SS and FF
     - +6.9 and +5.4
     - -32.1 and -13.0
     - -29.9 and -12.6
   * - Top, hold buffers (core, scan, tile outputs, spine, SRAM inputs, ring, ports)
     - 2,239, 881, 332, 438, 566, 51, 2
     - 1,481, 422, 376, 374, 277, 27, 2
     - 1,326, 414, 231, 385, 223, 26, 1
   * - Top, hold buffers in all
     - 4,509
     - 2,959
     - 2,606
   * - Top, setup at SS and hold at FF after the ECO stage
     - +40.3 and +8.0 (sign-off)
     - +23.7 and +8.7
     - +39.4 and +9.1
   * - Top, cells and SLVT share
     - 41,191 and 6.4%
     - 38,211 and 9.8%
     - 37,796 and 8.7%

The tile's insertion, SLVT share and cell count are down from ``625f294``
on. At the top, ``625f294`` clocked the tiles' registers 19 ps before the
top's at SS, and setup repair met the paths into them with SLVT cells;
``5352e3d`` balanced the columns again (below), which took the hold buffers
to 2,606 and the SLVT share to 8.7%. Power needs sign-off's workload and is
in the table of results.

What was tried
~~~~~~~~~~~~~~

Each attempt was judged at the clock-tree stage by the builder's estimate of
the registers' mean arrival, on one placement of the top (``3_place.odb`` of
the 1.0 inputs) or of the tile.

* Tile, gates sized up to ICGx4, ICGx5 and ICGx8DC with the 1.0 buffers:
  236, 226 and 220 ps against 240 with ICGx1. Adding BUFx12f and BUFx16f and
  leaf clusters of 64 registers across 60 um gave 218 ps; buffers from BUFx6f
  up with trunks on M5 and M6 gave 213 ps, which was kept. A slew aim of 60
  or 70 ps made the tree deeper (229 and 232 ps). Building only the gates'
  own nets, so that the gates drove their registers unbuffered, gave slews
  of 340 to 730 ps and 104 to 227 ps of skew, and was dropped.
* Top, gates and buffers as in the tile, with the tiles as sinks: 656 ps,
  worse than 1.0's 572 at this stage, because the builder balanced the
  registers to the tiles. With the tiles off the tree the registers alone
  came at 500 ps, at 464 with a 60 ps slew aim, 468 with trunk buffers up to
  150 um apart, 453 and 436 with trunks on M6 and M7, and 414 with buffers
  from BUFx6f up. Runs that differ only in the order of the gate sizing and
  the pin disconnects gave 436 and 470 to 508 ps, so the builder's result
  moves by some 40 ps with the legalizer's small moves, and figures closer
  than that were not told apart.
* Top, an own trunk of BUFx16f along the spine with the sinks moved to five
  or six regional taps: 538 and 582 ps, since the builder padded the regions
  near the pin to the farthest. Dropped.
* Top, upsizing every non-leaf clock buffer to BUFx16f after the tree: 520 to
  472 ps, with 20 ps more spread. Not used.
* Top, a balanced branch for the eight tile pins (root between the middle
  columns, a node per pair of columns, a buffer per column), hung on the
  register tree: the branch took 150 to 175 ps behind its tap, so the tiles'
  registers came 47 to 57 ps after the top's. Replaced by a buffer per
  column on the tree net near it, padded with delay buffers.
* Top, ICGx8DC gates: the routed clock nets had 8 to 25 rings at the gates'
  clock pins, which the wiring check fails. ICGx5 routed clean.
* Top, a skew bound of 15 ps: the builder gave the same tree.

The next attempts were judged on the routed top, from the final stage's
clock report and the hold census on the flow's extraction, each from the
same placement (``3_place.odb`` of ``625f294``) and with eight threads.

* Top, tile columns balanced to the finished tree (commit ``5352e3d``, kept).
  The routed top of ``625f294`` had the tiles' registers 18.9 ps before the
  top's at SS. The tree stage gave the cause: the aim was the registers'
  mean read right after the builder's tree, 458.7 ps, but the column
  branches load high tree nets (column 0 added 14.3 ps to the loads of
  ``clknet_2_0_0_clk``), and the SRAM branches and legalization add more, so
  the registers came at 482.4 ps by the end of the stage while the tiles
  stayed at 459.3. The tap choice now counts the delay that a branch adds to
  its net, and once the tiles and the SRAMs hang, the registers' mean is read
  again and each column's delay buffers bring it up to that mean. Routed:
  tiles +9.4 ps at SS and +0.2 ps at FF from the top registers' mean, SRAMs
  -29.9 ps with a spread of 31 ps against 96, registers at 450.9 ps, 2,606
  hold buffers against 2,959, 37,796 cells, SLVT 8.7%, setup +39.4 ps at SS
  and hold +9.1 ps at FF.
* Top, each column buffer put beside the load of its tap net nearest the
  column, so that the branch adds little wire to the shared net: the
  registers came at 443.9 ps, but the long column nets raised the slew at the
  tile pins and with it the tiles' insertion (239 ps in the view), one column
  was left 40 ps late at the tree stage, and routed the tiles' registers
  spread over 45.9 ps, 13 ps before the mean. Dropped.
* Top, a feed buffer beside the tap and the column buffer on the spine: the
  registers came at 448.7 ps and the hold buffers fell to 2,420 (78 on tile
  outputs), but one column's nearest taps were all late, so the tiles spread
  over 33.5 ps at SS, 13.0 ps after the mean, with setup at +28.8 ps.
  Dropped, since the spread is above the 30 ps of the port-register rule.
* Top, hold repaired first at global route instead of at the tree stage,
  with the same 10 ps margin: 2,605 hold buffers against 2,606. The
  placement estimate and the global routes see the same short paths.
* Top, the kit's hold delay cells (HB1xp67 to HB4xp67, barred with every
  other weak cell) freed for the top's repairs: 2,453 hold buffers, but
  1,023 more cells (38,819), so it was dropped.
* Top, hold repaired to its margin only on extracted wires: the tree and
  global-route stages repaired setup alone (which still mends hold that
  misses outright), and the routed stage repaired hold with its 5 ps margin.
  The top then had 610 hold buffers, 36,091 cells, SLVT 7.9%, setup +29.8 ps
  at SS and hold +5.0 ps at FF. It was not taken: the 10 ps margin of the
  earlier stages then binds nowhere, and the count would no longer be made
  with the same hold margins, which the job asks for. It shows what the
  margin costs.

The tile's clock power was judged by sign-off's ``power`` check alone
(``signoff run --only power``, its own output folder) on tiles built from the
tile's placement of ``b864379``, with the other settings of that commit. The
whole sign-off of the tile with ICGx8DC gates read 4.294 mW of clock power
against release 1.0's 4.208 mW, so the clock power rose although the buffers
fell from 685 to 453: the gates' own power grew from 0.164 to 0.718 mW (the
x8 gate and the leaf net that it now drives), while the buffers' fell from
4.044 to 3.576 mW.

* Tile, ICGx5 gates (six threads): clock power 4.012 mW and total
  24.944 mW, but setup repair then took 67,900 cells, more than release
  1.0's 67,456, and an SLVT share of 28.4%. Not taken, since the cell count
  is an aim too.
* Tile, ICGx5 on the 67 gates whose registers fit one leaf cluster of 64 and
  ICGx8DC on the other 25 (eight threads): 67,314 cells and SLVT 22.6%, but
  clock power 4.258 mW and total 25.004 mW. Not taken.

The tile keeps the ICGx8DC gates, and its clock power misses the aim by 2%.

The top's hold buffers were then read at their ends. Of the 1,215 register
inputs behind a core-logic hold buffer, every sixth (191 paths) was timed
at FF on the final database with the placement estimate: the capturing
register's derated clock came a median 42.4 ps after the launching one's
(36.9 to 56.5 ps from the tenth to the ninetieth percentile), and
reconvergence gave back a median 27 ps of it. The tree's leaves stand within
the builder's skew of each other, but two registers on leaves that part a few
stages below the root lose the 5% derates on the rest of some 290 ps, and
this cost meets clock-to-output and short logic at the flow's 10 ps margin.
The same paths keep a median 24 ps of hold slack on the final database, with
a median 11 ps of hold buffers in them.

The farthest clock sinks of the top lie about 740 um of wire from the clock
pin on the west edge, and the review of the plan (``doc/design_review.rst``,
K1 and K2) puts the floor of a register tree balanced to them, and of the
tiles' registers behind a tile insertion of over 200 ps, above 380 ps at SS.
