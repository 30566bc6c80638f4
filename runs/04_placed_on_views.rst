Both levels placed on the tile's views
======================================

The tile's abstract and its Liberty views at SS, TT and FF were written from
the placed tile, each Liberty in a session with only its own corner loaded and
from an SDC without driving cells. The clock-to-output of ``drain_valid``
reads 86.6, 60.2 and 45.2 ps at the three corners, so the fast view keeps fast
arcs. The top was then synthesized and placed on these views. Figures are at
the slow corner with 5% derates, the uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - SLVT
     - Early sign-off
   * - ``blend_tile``
     - -18.4
     - -1,959
     - +3.4
     - 15.5%
     - PARTIAL
   * - ``sajama_fsc``
     - -1.5
     - -1.5
     - +26.9
     - 3.1%
     - PARTIAL

Both are within the 5% of the period (-37 ps) that this stage aims for.

Cause and fix
-------------

On the stand-in view the top read -42.7 ps, with 18 of its 25 failing
endpoints on ``scan_out``: the functional SDC held the scan ports to the
splat port's 300 ps budget, and the wire from each tile's south edge to the
ports took the rest. Scan carries nothing in the functional mode, and shift is
timed in ``scan_shift`` with 1.5 ns outside, so the functional SDC now gives
the scan ports a delay of 0 from the mean clock arrival and a bound of one
core period, like the resets. Sign-off's sdc check failed a form with 0 as
both minimum and maximum budget, and accepts this one. The one remaining top
path runs inside the filter's interpolator, from its weight sums to its
rounding stage, and is left to timing repair after the clock tree.

The tile's worst paths run from a lane's B2 register through its colour
adders into W. They are logic, not wire, and are left to the timing repair
after the clock tree.

SRAM paths
----------

The SRAM paths were read on the placed top, at the slow corner with the
SRAM's typical view derated by 10% and ideal clocks. A read leaves the macro
240 ps after the clock and reaches the filter's sample registers through two
gates of the row buffer's or tile buffer's read select, with 269 ps to spare:

.. code-block:: text

   Startpoint: u_row_buffer.g_bank[0].u_sram.u_macro
   Endpoint: u_recon_filter.u_samples.above_entry[27]$_DFF_P_
    239.8  239.8 ^ u_row_buffer.g_bank[0].u_sram.u_macro/rd_out[57] (fakeram_256x64)
     50.2  290.0 ^ u_row_buffer._1050_/Y (AO32x1_ASAP7_75t_L)
     73.9  363.9 ^ u_row_buffer._1051_/Y (AO221x2_ASAP7_75t_L)
           397.4   data arrival time
           269.4   slack (MET)

The tightest write path runs from a tile-buffer receive FIFO's read pointer
through its entry select into the SRAM's write data, with 43.6 ps to spare
(arrival 622.1 ps against 665.7 ps after the macro's 50 ps setup). Hold into
the SRAM inputs is met by 26.9 ps against the macro's 58 ps requirement with
ideal clocks; the clock tree, which hangs the SRAM clock pins on the register
tree, will move these figures.

Checks
------

The floorplan and scan rule check passes on both placed databases (12 rules
at the tile, 62 at the top) and fails on its fault case, a copy of the placed
tile with ``feed_valid`` moved to the north edge and one scan link cut:

.. code-block:: text

   FAIL  pins/*: 175 ports on 0.0 0.0 114.2 0.0 um, 1 elsewhere feed_valid
   FAIL  chain/0: 1376 flops on clock clk, reaches scan_out[0]: 0, ...
   FAIL  chains/cover: 7457 scan flops, 488 on no chain
   9 passed, 3 failed

``make ci`` on a clean copy of the work tree ended with ``11 passed, 0 failed``
in 1,288 s at 8 threads: tile bench, coverage and mutants 3.7 minutes, top
bench, coverage and mutants 12.4 minutes, both flows and the views 1.1
minutes, both early runs 4.8 minutes.

Not run: clock trees, timing repair, routing, the fast corner's hold, and any
whole sign-off run.
