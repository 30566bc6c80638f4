Clock recovery
==============

Release 1.1 rebuilds the clock trees of both levels, the tile's and the top's,
to cut insertion delay, hold buffers and clock power. This record compares it
with release 1.0, which is commit ``d6a44ad``. It is a draft. Only the 1.0
column is filled, and every figure in it comes from the release run of
``d6a44ad`` (``runs/11_release.rst``), either measured by the clock census on
that run's final layouts or read from that run's sign-off reports.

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
``THREADS=4``. Each level took 7 s. The fault case passed::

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
     - —
     - census
   * - Tile, register insertion at FF
     - 136.0 (129.1 to 146.2)
     - —
     - census
   * - Top, ``clk`` register insertion at SS
     - 532.8 (507.9 to 574.6)
     - —
     - census
   * - Top, ``clk`` register insertion at FF
     - 322.7 (306.9 to 347.3)
     - —
     - census
   * - Top, ``ring_clk`` register insertion at SS
     - 215.1 (207.6 to 218.3)
     - —
     - census
   * - Top, ``ring_clk`` register insertion at FF
     - 127.7 (123.6 to 130.0)
     - —
     - census
   * - Top, tile pin arrival at SS
     - 279.9 (275.4 to 284.0)
     - —
     - census
   * - Top, tile pin arrival at FF
     - 171.1 (166.2 to 175.4)
     - —
     - census
   * - Top, tile registers at SS (view's insertion 256.3)
     - 536.2 (531.8 to 540.2)
     - —
     - census
   * - Top, tile registers at FF (view's insertion 149.8)
     - 320.8 (316.0 to 325.2)
     - —
     - census
   * - Top, SRAM clock pins at SS
     - 541.6 (506.6 to 572.9)
     - —
     - census
   * - Top, SRAM clock pins at FF
     - 329.3 (313.9 to 345.0)
     - —
     - census
   * - Tile, stages to registers
     - 6.03 (6 to 7)
     - —
     - census
   * - Top, ``clk`` stages to registers
     - 13.02 (12 to 14)
     - —
     - census
   * - Top, ``clk`` stages to tile pins
     - 6 (6 to 6)
     - —
     - census
   * - Top, ``clk`` stages to SRAM pins
     - 10.83 (10 to 12)
     - —
     - census
   * - Top, ``ring_clk`` stages to registers
     - 6.88 (6 to 8)
     - —
     - census
   * - Tile, clock buffers
     - 685
     - —
     - census
   * - Top, clock buffers (``clk``, ``ring_clk``)
     - 1,523 and 52
     - —
     - census
   * - Tile, clock gates
     - 92
     - —
     - census
   * - Top, clock gates (``clk``, ``ring_clk``)
     - 248 and 2
     - —
     - census
   * - Tile, clock wire
     - 25,055 um
     - —
     - census
   * - Top, clock wire (``clk``, ``ring_clk``)
     - 29,927 and 831 um
     - —
     - census
   * - Tile, hold buffers on scan shift
     - 4,266
     - —
     - census
   * - Tile, hold buffers register to register
     - 1,881
     - —
     - census
   * - Tile, hold buffers on tile inputs
     - 16
     - —
     - census
   * - Tile, hold buffers on tile outputs and port to port
     - 0 and 0
     - —
     - census
   * - Tile, hold buffers in all
     - 6,163
     - —
     - census
   * - Top, hold buffers in core logic
     - 2,239
     - —
     - census
   * - Top, hold buffers on scan shift
     - 881
     - —
     - census
   * - Top, hold buffers on SRAM inputs
     - 566
     - —
     - census
   * - Top, hold buffers in the spine
     - 438
     - —
     - census
   * - Top, hold buffers on tile outputs
     - 332
     - —
     - census
   * - Top, hold buffers in the ring
     - 51
     - —
     - census
   * - Top, hold buffers at top ports
     - 2
     - —
     - census
   * - Top, hold buffers on SRAM outputs and tile inputs
     - 0 and 0
     - —
     - census
   * - Top, hold buffers in all
     - 4,509
     - —
     - census
   * - Tile, cells placed
     - 67,456
     - —
     - sign-off report
   * - Top, own cells placed
     - 41,191
     - —
     - sign-off report
   * - Tile, clock power
     - 4.208 mW
     - —
     - sign-off report
   * - Tile, total power
     - 25.090 mW
     - —
     - sign-off report
   * - Top, clock power (own tree)
     - 3.777 mW
     - —
     - sign-off report
   * - Top, total power (with 281.952 mW in the tiles and SRAMs)
     - 289.891 mW
     - —
     - sign-off report
   * - Tile, setup and hold slack at SS
     - +14.5 and +26.4
     - —
     - sign-off report
   * - Tile, setup and hold slack at FF
     - +121.1 and +12.1
     - —
     - sign-off report
   * - Top, setup and hold slack at SS
     - +40.3 and +23.3
     - —
     - sign-off report
   * - Top, setup and hold slack at FF
     - +184.2 and +8.0
     - —
     - sign-off report
   * - Tile, SLVT share
     - 28.7%
     - —
     - census, as in the final stage's log
   * - Top, SLVT share
     - 6.4%
     - —
     - census, as in the final stage's log
   * - Tile, static IR drop
     - 0.43%
     - —
     - sign-off report
   * - Top, static IR drop
     - 2.33%
     - —
     - sign-off report

The tile's clock buffers are 103 BUFx4, 474 BUFx6f, 7 BUFx8 and 101 BUFx12,
all LVT. The top's ``clk`` tree has 313, 709, 181 and 320 of them, and its
``ring_clk`` tree 7, 5, 7 and 33. Neither tree has an inverter, and every
clock gate is an ICGx1.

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
the same as the census. The 1.1 column must be read from sign-off parasitics
too.

At FF the flow's final stage gives the tile's view an insertion of 151.9 ps
where the census gives 149.8 ps. The final stage loads both corners at once,
and the slew at which it looks up the fast view is the larger of the two
corners' (21.3 ps at ``u_tile0/clk``, the slow one). With FF alone loaded the
pin's slew is 12.0 ps. The final stage was left as it is.

Open
----

The 1.1 column waits for the rebuilt trees and a sign-off run of them. No
sign-off was run for this record. The census holds a sign-off SPEF to the
database only on the clock nets, where every driver must have parasitics.
The SRAM power in the top's total is the estimate of 3 mW each.

Work in progress: flow figures of commit ``625f294``
----------------------------------------------------

The 1.1 column above stays empty: no sign-off run has been made of the new
trees, and release 1.1 has not been built. The figures below are the flow's
own, from the final stage's clock report and the hold census on the flow's
extraction, for release 1.0 (the release run of ``d6a44ad``) and for the
layouts of commit ``625f294`` built with ``make top-final`` from a clean build
folder. They are not sign-off figures: the census on sign-off parasitics read
the 1.0 top 11 ps later than the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - 1.0
     - ``625f294``
   * - Tile, register insertion at SS, mean (least to largest)
     - about 230 (sign-off parasitics)
     - 205.7 (191.2 to 223.4)
   * - Tile, register insertion at FF, mean
     - 136.0 (sign-off parasitics)
     - 123.6 (114.4 to 134.9)
   * - Tile, clock buffers and gates
     - 685 and 92 ICGx1
     - 453 and 92 ICGx8DC
   * - Tile, view's insertion at SS (``max_clock_tree_path`` at 20 ps)
     - 256.3
     - about 222
   * - Tile, hold buffers (scan shift, register to register, inputs)
     - 4,266, 1,881, 16
     - 4,357, 1,735, 16
   * - Tile, setup at SS and hold at FF after the ECO stage
     - +14.5 and +12.1 (sign-off)
     - +16.4 and +12.9
   * - Tile, cells and SLVT share
     - 67,456 and 28.7%
     - 67,045 and 22.0%
   * - Top, ``clk`` register insertion at SS, mean
     - 521.4 (496.9 to 560.5)
     - 453.7 (432.3 to 489.3)
   * - Top, ``clk`` register insertion at FF, mean
     - 311.9
     - 291.1 (277.3 to 322.4)
   * - Top, tile registers against the top registers' mean, SS and FF
     - +4.3 and +1.3
     - -18.9 and -15.4
   * - Top, SRAM clock pins against the mean, SS and FF
     - +6.9 and +5.4
     - -32.1 and -13.0
   * - Top, hold buffers (core, scan, tile outputs, spine, SRAM inputs, ring, ports)
     - 2,239, 881, 332, 438, 566, 51, 2
     - 1,481, 422, 376, 374, 277, 27, 2
   * - Top, hold buffers in all
     - 4,509
     - 2,959
   * - Top, setup at SS and hold at FF after the ECO stage
     - +40.3 and +8.0 (sign-off)
     - +23.7 and +8.7
   * - Top, cells and SLVT share
     - 41,191 and 6.4%
     - 38,211 and 9.8%

Against the aims: the tile's insertion is down, and its SLVT share and cell
count are down. At the top the mean insertion is 454 ps at SS against an aim
of at most 380, the hold buffers are 2,959 against at most 1,500, and the
SLVT share rose from 6.4% to 9.8%, because setup repair met paths into tiles
whose registers are clocked 19 ps before the top's. Clock and total power
have not been measured, since that needs sign-off's workload.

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

The farthest clock sinks of the top lie about 740 um of wire from the clock
pin on the west edge, and the review of the plan (``doc/design_review.rst``,
K1 and K2) puts the floor of a register tree balanced to them, and of the
tiles' registers behind a tile insertion of over 200 ps, above 380 ps at SS.
