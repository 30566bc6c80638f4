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
