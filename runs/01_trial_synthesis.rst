Trial synthesis and the lane count
==================================

The first synthesis of the full-size tile, at 740.7 ps with LVT and SLVT at the
slow corner and every register kept, gave 55,660 cells (7,357 registers). The
netlist the flow uses after the first RTL fixes has 57,492 cells, 7,457
registers and 7,739.5 um2. The top's own logic, with the tiles as black boxes,
has 27,795 cells and 10,401 registers.

The tile is 69% above the estimate of 34,000 cells. Most of the difference is
in the registers: the kit's plain flop has only an inverted output, so nearly
every register costs an inverter beside it, and the lanes hold the multipliers
that the arithmetic needs. The accumulator file's ten 32-entry ports take
11,464 cells on their own.

The lane count was synthesized at every value of its range, from copies of the
RTL that differ only in ``LANES``:

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Estimated worst slack (ps)
     - Cycles per full-bin splat
   * - 2
     - 31,657
     - -102.6
     - 16
   * - 3
     - 44,922
     - -108.2
     - 10.65
   * - 4
     - 57,492
     - -80.4
     - 8
   * - 5
     - 70,356
     - -73.1
     - 6.4
   * - 6
     - 83,282
     - -89.0
     - 5.30

Two lanes come nearest the estimate, but the locked throughput limit
(``bench_full_bin_splat_cycles`` at most 8.0) needs four or more. ``LANES``
stays at 4, the smallest value that meets the throughput, at 57,492 cells,
within the limit of 68,000 and well within the 110,000 cells that sign-off fits
on this machine in one level. The cycle figures at 2, 3, 5 and 6 lanes were
measured by a unit test of the RTL on those copies, not by the tile
testbench, which runs at 4 lanes only. The slack estimates
are synthesis's own, with ideal clocks and fan-out wires.
