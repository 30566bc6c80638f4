Integration notes
=================

Sajama-FSC reaches chip integration as one hard macro, ``sajama_fsc``, an
L-shaped block with eight ``blend_tile`` instances and twelve SRAMs inside.
The SoC places two of them, one for each eye. This guide gives you the views,
the outline and pins, the clocks and port budgets, the reset sequence, the
power connection and the test ports. Port functions and protocols are in the
interface specification.

Unless a section says otherwise, the figures come from the views and checks
that the release run of release 1.2 built (``runs/15_release_1_2.rst``).

Release 1.5
-----------

Release 1.5 changes how the ring node behaves at a ring reset amid traffic:
a packet now leaves whole or not at all at both ends of the reset, and a data
word whose header fell in the reset is dropped with its packet (the
specification, Clocks, resets and crossings). Nothing else at the ports
changes. The top is laid out again from its RTL, with its spare cells placed
anew; the tile is release 1.4's, layout and views byte for byte. What changes
for you:

* the top's GDS, netlists, SPEF and Liberty views are a new layout;
* the top's Liberty raises its hold arcs, as well as its setup arcs, to the
  routed netlist's timing where that is later;
* the timing of every top port arc moves by the new layout, within the same
  budgets.

The top's outline, pins, pin order and LEF are release 1.3's, byte for byte,
and so are the tile's outline and pins. Releases 1.4, 1.3 and 1.2 can be
built from their own commits. In release 1.2 ``pix_out_data[63]`` is low on
every beat; from release 1.3 it is high on the last beat of every block, set
by a functional ECO of the routed top in release 1.3 and by the RTL from
release 1.4.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a small change of function
can be made in the metal and via layers alone, on masks of the routed layers
only. Every cluster is a row of cells named ``spare_<cluster>_<function>_<n>``
(``spare_c07_nand2_1``, say) with two tie cells, ``spare_<cluster>_tiehi``
and ``spare_<cluster>_tielo``, which drive the nets ``spare_<cluster>_high``
and ``spare_<cluster>_low``. The physical
plan (Spare cells) gives the mix, the grid and the reach; every register of a
level lies within the reach of a whole cluster (35 um in the tile, 45 um at
the top), which ``make check-spares`` holds on the routed databases.

A change uses the spares in this order:

#. Synthesize the changed RTL and find the changed cones, as the ECO stages
   in ``flow/sajama_fsc_eco/`` do (``cones.tcl``). Map each new gate onto a
   spare function within reach of the registers it joins, an AND or OR as a
   NAND or NOR with an inverter, an XNOR as an XOR with an inverter.
#. Cut each used spare input loose from its tie net and connect it to its new
   driver; connect the used outputs. A tie net runs only within its cluster,
   so the cut is a via or a short wire beside the cell. A spare flop's D
   follows the same rule. Its clock pin is already on an ungated leaf of its
   cluster's clock (``clk`` in the tile; ``clk`` or ``ring_clk`` at the top),
   and its SI and SE stay tied unless the register has to be scanned, in
   which case it is stitched between two flops of its own leaf.
#. Route only the changed nets incrementally, with the cells, their places
   and the fill held (sign-off's ``frozen`` check with ``base_layers`` kept,
   and ``placement``), and repair timing on extracted wires by rewiring or by
   using spare buffers, never by new or resized cells.
#. Sign the changed level off as a whole. A change inside the tile changes
   its views, so the top is timed again on them; the top's own spares cannot
   fix the tile.

Unused spares stay tied. Their flops toggle only their clock pins, and their
outputs drive nothing.

Views
-----

You build every view of both levels from a clean checkout with
``make views``. It writes them to ``build/views/``, together with
``manifest.txt``, which lists each file with its level, corner, mode and the
commit it was built from. On a clean clone it takes about 8 minutes with
four threads; one such run of an earlier commit wrote the top's LEF, Liberty,
SPEF and netlist byte for byte equal to those of an eight-thread build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners or modes
   * - ``sajama_fsc.gds``, ``blend_tile.gds``
     - layout, the tile's cells merged into the top's
     -
   * - ``sajama_fsc.lef``, ``blend_tile.lef``
     - abstract
     -
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without and with supply pins
     -
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed layout
     - slow, fast (one RC set)
   * - ``sajama_fsc_CORNER.lib``
     - timing model of the top
     - slow, fast
   * - ``blend_tile_CORNER.lib``
     - timing model of the tile
     - slow, typical, fast
   * - ``LEVEL.MODE.sdc``
     - constraints
     - ``func``, ``scan_shift``

The corners are those of the ASAP7 libraries:

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, with no minimum or maximum RC. The
slow and fast SPEF of a level are therefore the same extraction (the second
is a hard link to the first), and the corners differ in their cell libraries
alone. The SRAM has only a typical view, which every corner takes.

The top's Liberty is written from the routed database and the SPEF above,
with propagated clocks, each corner in a session of its own with only that
corner's libraries and the tile's view of the same corner. Its SDC is the
functional one without ``set_driving_cell``, because the model would otherwise
add the driver's delay to every arc. ``scan_en`` is left free, so the shift
paths are in the model, and you hold it in each of your modes.

The view writer gives most setup arcs up to 2 ps early, and it leaves out
paths through a full adder's carry-to-sum arc; in release 1.0 one such path
left the setup of ``pix_out_ready`` 3.2 ps early at SS. Each corner's written
view is therefore timed at every port against the routed netlist at 20 ps
clock and data slews, and every setup arc that the netlist finds later is
raised by the difference across its whole table. In release 1.2 the largest
raise is 1.69 ps at SS and 1.70 ps at FF. The Liberty says so in a comment at
its head, and ``build/flow/sajama_fsc/view_arcs/pad_slow.txt`` lists the
largest raises. Hold and clock-to-output arcs are left as written.

``make check-views`` checks the top's LEF and the Liberty views of both levels
against the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - What it compares
     - Result
   * - ``check-views-lef``
     - every pin shape (name, layer, box), the size and the obstructions of the
       LEF read into an empty design, against the routed database
     - pass, 309 pins with 440 shapes
   * - ``check-views-liberty``
     - every setup, hold and clock-to-output arc of every signal port, for each
       transition, timed from the Liberty and from the routed netlist with its
       SPEF, at SS and FF, at 20 ps clock and data slews and again at 40 ps and
       80 ps, within 1% or 2 ps (whichever is larger); an arc that only one
       side has fails, except those that the functional constraints leave out
       (setup from ``scan_in``, hold from the resets); at 20/20 ps, where the
       view is padded, a setup arc more than 0.005 ps earlier than the
       netlist's fails too
     - pass at SS and FF, 2,280 arcs each, the rule for padded arcs
       included; largest difference 1.13 ps at 20/20 ps and 1.08 ps at
       40/80 ps, both on the clock to output of a top scan chain
   * - ``check-views-tile-liberty``
     - the same for the tile's Liberty at SS, TT and FF, timed with the
       tile's netlist and its one SPEF and 5 fF on every output; no arc is
       left out, because the tile's functional constraints have no false
       path, and the shift arcs of ``scan_in`` and ``scan_en`` are compared
     - pass at SS, TT and FF, 1,392 arcs each; largest difference 0.38 ps
       at either pair; the written views were raised by at most 0.28 ps

The second pair of slews is not used by the padding, so it shows how well the
raised tables hold away from the point where they were set.
``make check-views-faults`` shows each check failing on a damaged copy (a pin
moved to another layer, swapped setup and hold checks of ``splat_in_valid``,
and ``drain_valid`` of the tile's slow view launched on the falling edge).
The tile's views are padded in the same way as the top's, each corner at
20 ps clock and data slews, and ``build/flow/blend_tile/view_arcs/pad_slow.txt``
lists the largest raises. The top's flat timing with the tile's netlist also
covers the paths across the tile's boundary.

Outline and pins
----------------

The die is a 720.144 x 311.040 um box with a notch of 240.084 x 155.520 um cut
from its southeast corner, from (480.060, 0) to (720.144, 155.520). The notch
is left for the display-link controller, and the block has no cell, wire or
obstruction there.

LEF cannot carry this outline as a polygon, because the kit's technology LEF
defines no OVERLAP layer. ``SIZE`` is therefore the box, and the obstructions
on M1 to M7 and the layers below cover the L shape alone, so that your router
can use the notch. M8 and M9 have no obstruction. The block's own M8 and M9
straps are there (see Power), so the chip must run nothing on M8 or M9 over
the block other than its power onto the block's M9 pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Neighbour
   * - west, x = 0, y = 139.164 to 171.852 um along the spine
     - M4
     - ``splat_in_valid``, ``splat_in_ready``, ``splat_in_data[127:0]``,
       ``clk``, ``rst_n`` (132 pins)
     - sort unit
   * - notch's top edge, y = 155.520 um (0.1 um back), x = 529.164 to
       671.052 um
     - M5
     - ``pix_out_valid``, ``pix_out_ready``, ``pix_out_data[63:0]`` (66 pins)
     - display-link controller
   * - north, y = 311.040 um, x = 479.196 to 570.780 um
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*`` (36 pins)
     - register ring
   * - south, y = 0, x = 116.412 to 363.612 um, in the channels between the
       southern tiles
     - M5
     - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en`` (73 pins)
     - scan controller
   * - area, on the M9 straps
     - M9
     - ``VDD`` (64 pads), ``VSS`` (69 pads)
     - bump array

Every signal pin is 0.24 um deep, of the layer's least width, and centred on
a track of the kit's grid (12 nm past a multiple of 48 nm).

Orientation
-----------

The LEF declares ``SYMMETRY X Y``, so the block may be placed N, FN, FS or S.
A flip keeps every layer's direction, and the outline's width and height are
whole multiples of the site (0.054 x 0.270 um) and of the M4 and M5 pitch
(0.048 um). A flip moves the pins by half a track, which the instance's
origin must take up. A rotation by 90 degrees would turn every layer against
its direction and is not allowed. The pin positions above are those of N.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Notch
     - Sort-unit pins
     - Origin on the kit's tracks and sites
   * - N
     - southeast
     - west edge
     - x a multiple of 0.432 um, y a multiple of 2.16 um
   * - FN
     - southwest
     - east edge
     - x = 0.216 um + a multiple of 0.432 um, y as in N
   * - FS
     - northeast
     - west edge
     - x as in N, y = 1.08 um + a multiple of 2.16 um
   * - S
     - northwest
     - east edge
     - x as in FN, y as in FS

The second compositor is this block placed FN, mirrored about its vertical
axis. It takes the same GDS, LEF, netlists, SPEF and Liberty, since a flip
changes no connection and no parasitic. The sort unit then sits on its east
edge and the display-link controller in its southwest notch, and the ring and
scan pins stay on the north and south edges. The bump pattern mirrors with it,
so the chip's bumps over the second block must be mirrored too (see Power).

Clocks
------

Both clocks enter as ports and are propagated through the block's own trees.
The insertion delay below is the mean clock arrival at the block's registers
from its clock pin, at an ideal slew on the pin, as the view-writing step of
the release run read it. The Liberty carries the insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS
     - Insertion at FF
   * - ``clk``
     - 740.7 ps
     - 389.7 ps (release 1.1: 436.6 ps)
     - 249.5 ps (282.5 ps)
   * - ``ring_clk``
     - 10 ns
     - 166.2 ps (183.6 ps)
     - 103.6 ps (116.3 ps)

With the SDC's ``BUFx2_ASAP7_75t_R`` on the clock pin, the routed top's final
stage read a mean of 405.5 ps for ``clk`` and 180.3 ps for ``ring_clk`` at
SS, and 256.8 ps and 110.2 ps at FF (``build/flow/sajama_fsc/6_final.log``).
The difference, 16 ps at SS, is mostly the driver's own delay. Sign-off's
extraction reads ``clk`` 18 ps later still, 423.0 ps at SS and 271.5 ps at FF
(``runs/14_hold_recovery.rst``). The two clocks are
asynchronous, and every crossing inside the block is synchronized.

``clk`` is built as one register tree from the pin, with trunks on M6 and M7
and LVT buffers from BUFx6f to BUFx16f, 10 to 11 stages deep. The SRAMs'
clock pins hang on it about 23 ps ahead of the registers at SS. The eight
tiles' clock pins are fed in four columns, one on each side of the spine: a
BUFx12f on the spine's centre line drives a column's two pins, fed from the
register tree's net nearest the column through delay buffers that bring the
tiles' registers (their pin's arrival plus the tile's own insertion of
219.9 ps at SS and 134.1 ps at FF) to the top registers' mean. On sign-off's
extraction the tiles' registers come 8.1 ps after that mean at SS and 2.8 ps
before it at FF. Inside the tile, ``clk`` runs through 92 ICGx8DC clock gates
and LVT buffers, 5 to 7 stages deep, to 7,457 registers. ``ring_clk`` has a
small tree of its own, 6 to 7 stages deep. The physical plan (Clocks) gives the
structure in full.

Port budgets
~~~~~~~~~~~~

The SDC counts each port delay from the mean clock arrival of the block's own
registers, not from the clock pin. Clock the neighbour's registers at the
same time as the block's, that is an insertion delay after the block's clock
pin, and the budgets below are what the neighbour may use. The SDC files get
that arrival from the sign-off command's SDC helper (``at_mean_arrival``), so
your timer needs that helper, or a reference pin in its place.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside, max
     - Delay outside, min
     - Load
   * - ``splat_in_valid``, ``splat_in_data``
     - ``clk``
     - 300 ps
     - 0
     -
   * - ``splat_in_ready``
     - ``clk``
     - 300 ps
     - 0
     - 5 fF
   * - ``pix_out_valid``, ``pix_out_data``
     - ``clk``
     - 330 ps
     - 0
     - 10 fF
   * - ``pix_out_ready``
     - ``clk``
     - 330 ps
     - 0
     -
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
     - 0
     - 5 fF
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - bound of 740.7 ps, no hold check
     -
     -
   * - every port in ``scan_shift``
     - ``clk``, or ``ring_clk`` for ring ports and chain 35
     - 1.5 ns of 5 ns
     - 0
     - 5 fF

Inputs are driven by ``BUFx2_ASAP7_75t_R`` in the SDC. Clock uncertainty is
25 ps for setup and 8 ps for hold, and delays are derated by 5% early and
late (10% on the SRAMs). The budgets come from
``constraints/sajama_fsc.func.sdc`` and
``constraints/sajama_fsc.scan_shift.sdc``.

Seen from the clock pin, as the Liberty gives them, the arcs are large,
because the block's tree is inside them. ``make check-views`` timed every
port of the views at 20 ps clock and data slews with the loads above, and
each row gives the range over its ports and both transitions:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - setup of ``splat_in_*`` (129 ports)
     - -217.8 to -91.7 ps
     - -135.2 to -60.8 ps
   * - hold of ``splat_in_*``
     - 242.4 to 349.5 ps
     - 157.7 to 214.2 ps
   * - setup, hold of ``pix_out_ready``
     - -106.2 to -101.3, 326.2 to 327.6 ps
     - -83.7 to -80.6, 212.6 to 213.8 ps
   * - clock to output of ``pix_out_*`` (64 ports), min to max
     - 476.6 to 667.1 ps
     - 297.7 to 399.3 ps
   * - clock to output of ``splat_in_ready``, min to max
     - 587.0 to 678.2 ps
     - 366.3 to 424.5 ps
   * - setup of ``ring_in_*`` (17 ports)
     - -50.2 to -25.4 ps
     - -39.8 to -27.0 ps
   * - hold of ``ring_in_*``
     - 81.2 to 108.2 ps
     - 58.7 to 75.3 ps
   * - clock to output of ``ring_out_*`` (17 ports), min to max
     - 316.3 to 404.8 ps
     - 182.6 to 231.3 ps

A hold arc of some 350 ps at SS is met only if the sort unit's registers are
clocked about one insertion delay after the block's clock pin, as the port
budgets assume. Flat timing of both levels together counts the port budgets
from the same reference as the block's own sign-off and meets hold at both
corners in the release run (``runs/15_release_1_2.rst``).

Resets
------

Each reset is active low, asserted at any time and released through a
two-stage synchronizer in its own domain. Both clocks must run while a reset
is low and while frames are sent. The minimum lengths come from the
specification (Clocks, resets and crossings):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears every core pipeline, FIFO and accumulator, and the held
       configurations; ``splat_in_ready`` stays low until the core has taken
       a configuration again
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring node, the staging registers and both bits of
       ``commit``, and lets no packet leave cut in half; the core's held
       configurations stay

At power-on:

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for 16 ``clk`` cycles and ``ring_rst_n`` for 8
   ``ring_clk`` cycles, with ``ring_in_valid`` low in at least one of them,
   so that the ring node starts to tell headers from data words.
3. Release both. The first transfer can be accepted in cycle 1 after each
   synchronizer deasserts.
4. Write the configuration over the ring and write ``commit``.
5. Wait for ``splat_in_ready``. After a core reset the core waits 63 ``clk``
   cycles before its first request to the ring side, which holds for a
   ``ring_clk`` period of at most 19 ns.

Either reset can also be asserted alone. A core reset drops the rest of any
open frame.

Power
-----

The block's grid runs from the M1 rails to M9, and you feed it through bumps
onto its M9 supply pins. The settings are in ``flow/sajama_fsc/settings.tcl``
and ``flow/sajama_fsc/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M7
     - 0.544 um wide, every 10.8 um, joining the tiles' M6 pins
   * - M8
     - 1.6 um wide, a VDD and VSS pair every 6.25 um
   * - M9
     - 1.6 um wide, a strap of each rail every 25 um
   * - bumps
     - 16 um pads on every other M9 strap of a rail, so each rail has a pad
       every 50 um in x and y

The first VDD pad is centred at (45.020, 15.080) um and the first VSS pad at
(57.520, 40.080) um, a quarter pitch east and half a pitch north. Pads that
would reach past the die or into the notch are left out, which leaves 64 VDD
and 69 VSS pads. The LEF gives each one as a 1.6 x 16 um pin on M9, and the
sign-off configuration (``signoff/sajama_fsc.toml``, ``[power]``) feeds each
at five points along its strap. In FN the pads mirror about x = 360.072 um, so
the VSS pads stand a quarter pitch west of the VDD pads.

The static IR drop of 3% is split between 0.5% inside each tile and 2.5% in
the top's grid. The figures come from the sign-off of release 1.5
(``runs/20_ring_reset.rst``, ``make check-ir``):

.. list-table::
   :header-rows: 1

   * - Part
     - Limit
     - Measured
   * - tile
     - 0.5%
     - 0.43% on VDD, 0.41% on VSS
   * - top's grid
     - 2.5%
     - 2.33% on VDD, 1.29% on VSS
   * - both
     - 3%
     - 2.76% on VDD, 1.69% on VSS

The drop of the top and of both together is an estimate, because each SRAM
is taken to draw 3 mW (36 mW for the twelve). That figure is assumed in the
statement of work, not measured.

Test
----

Scan is mux-D with 36 chains, all shifted at 200 MHz in ``scan_shift``.
``scan_en`` is the only test-mode pin. It selects shift in every scan flop and
is the test enable of every clock gate, so it must be low in functional mode.
There is no separate test-mode or bypass pin.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain
   * - 0 to 31, chain ``4 t + k`` is tile ``t``'s chain ``k``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - 1,864 or 1,865
   * - 32 to 34, the top's core chains
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk``
     - 3,329, 3,329, 3,329
   * - 35, the top's ring chain
     - ``scan_in[35]``, ``scan_out[35]``
     - ``ring_clk``
     - 424

The chains hold 70,067 flops in all, and the longest takes 3,329 shift
cycles. Spare flops are on no chain. The lengths come from the scan shift
check of release 1.5's layouts (project overview, The project's own checks).
No chain mixes the clocks, and ``SDFHx1`` has only an inverted output, so a
chain inverts at every flop.

Estimates
---------

These figures are not measured on a final model of every part:

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - every path through an SRAM, at SS and FF
     - the SRAM has a typical view only, derated by 10% either way
   * - top and total IR drop
     - each SRAM's power is assumed to be 3 mW
   * - SPEF at the slow and fast corners
     - the kit has no minimum or maximum RC, so both are the nominal extraction
