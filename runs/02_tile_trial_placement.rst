Tile trial placement
====================

The first layout of the full-size tile (57,492 cells) set the tile's outline
and the arrangement of its units. Figures are from ``build/flow/blend_tile``
at the slow corner with 5% derates, 25 ps setup uncertainty and ideal clocks,
after placement, scan stitching and design repair.

Outline
-------

The scanned netlist with taps is 8,343 um2 and placement added 3.4%. Taking
16% growth from the scanned netlist to routing, the middle of the 8% to 24%
range, the routed cell area is 9,678 um2, and a routed 62% needs a core of
15,610 um2. The pinwheel of file and lanes sets the core's width at about
105 um, so the core is 112.0 x 139.3 um and the die 114.16 x 141.48 um. The
placed utilization is 55.3%. The 62% is confirmed only once the tile is
routed.

Arrangement
-----------

The accumulator file is a region at the centre with one lane on each side,
and the feed FIFO, control and drain lie in the band between the lanes and
the south pin edge. Against placement with no regions:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Wire (um)
   * - no unit regions
     - -29
     - -1,013
     - 286,000
   * - file at the centre, lanes beside it
     - -21.2
     - -2,071
     - 339,000

Without regions the file ended in a corner. The regions hold the plan's
arrangement and improve the worst path, at the cost of wire. Regions keep
repair buffers out of their boxes, so they are released after the first
global placement and the scan stitch, and an incremental timing-driven
placement follows.

With each cell's threshold voltage free, timing-driven placement reached
32.5% SLVT, over the 32% cap. Placement now keeps synthesis's choice
(15.5% SLVT), and the last timing repair must watch the cap.

Paths
-----

The worst paths run from the file's registered forwarding selects through a
lane's B2 colour operand mux into the saturating colour sums; they are mostly
logic, not wire. The transmittance loop, B2 register to B2 register through
the forwarding mux, the 12 x 12 multiplier, the rounding and the subtraction,
reads:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_b2.data_out[47]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_b2.data_out[47]$_DFF_P_
     65.9   65.9 v g_lane[0].u_lane.u_b2.data_out[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     62.8  289.3 v g_lane[0].u_lane._11723_/SN (FAx1_ASAP7_75t_SL)
     ...
     20.6  688.4 ^ g_lane[0].u_lane._12322_/Y (XNOR2x1_ASAP7_75t_SL)
          688.4   data arrival time
   -25.0  715.7   clock uncertainty
   -29.1  686.6   library setup time
           -1.8   slack (VIOLATED)

It closes within 2 ps with no timing exception, before any timing repair.
Two buffers from the forwarding select's fan-out stand at its start.

Scan and checks
---------------

Four chains of 1,864 or 1,865 flops each, on clk, were stitched by location,
and ``scan_en`` got a buffer tree of 445 buffers. The early sign-off run on
the placed DEF gave SIGNOFF PARTIAL (lock, placement, exceptions, constrained
and sdc pass). A trial global route after placement read WNS -46 ps with 79
overflowing tracks (2.1% of the die above 100%), so routing needs work before
detailed routing starts.
