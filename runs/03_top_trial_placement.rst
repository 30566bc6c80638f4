Top trial placement
===================

The top was placed from the real RTL and constraints on a stand-in view of
the tile, written from the placed tile's database (its outline and pins are
the tile's own, its timing that of an unrouted tile with ideal clocks).

Outline
-------

The tile came out at 114.16 x 141.48 um, not the first estimate of about
85 x 90 um, so the top's outline grew from about 500 x 270 um to
720.6 x 319.7 um (bounding box 230,354 um2, die 191,918 um2 without the notch).
Four tiles at a pitch of 120.5 um, with 6.4 um channels, fill the west two
thirds; the spine is 32.4 um high; the notch is (480.1, 0) to (720.6, 159.8)
um. The die is a polygon, so the notch gets no rows and no grid, and every
layer carries an obstruction over it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - feeder held at the spine's middle
     - -169
     -
     -
     - block walker far from the ingress
   * - feeder held at the spine's east end
     - -249
     -
     -
     -
   * - feeder free, regions for ring node and queues
     - -42.7
     - -488.7
     - 26.9
     - 18 of 25 failing endpoints are ``scan_out``

The 18 ``scan_out`` misses came from the functional SDC, which held the scan
ports to the splat port's 300 ps budget, although scan carries nothing in
that mode. The other seven failing endpoints are in the filter's
interpolation and the ring map, worst -16.6 ps. With global-route parasitics
the trial read -23.5 ps; global routing had no overflow (the worst spot 113%
at the southeast corner of ``u_tile3``), and a trial detailed route without a
clock tree finished with no violation.

A static drop estimate with 26 mW assumed for each tile, 3 mW for each SRAM
and an activity of 0.1 gave 2.36% against the top's share of 2.5%; it was
3.2% before the bump array was anchored on a VDD bump over the SRAMs. This is
an estimate only, resting on assumed tile power.
