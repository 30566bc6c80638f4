Top routed on the routed tile
=============================

The top was rebuilt from its floorplan on the views of the routed tile
(114.156 x 136.890 um), through clock trees, routing and the GDS merge. Its
outline follows the tile: 720.144 x 311.040 um, with the notch of
240.084 x 155.520 um. Figures are from the flow of commit 2e81b6a, whose
logs ``make signoff`` rebuilt from clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Cells, SLVT
   * - Placement, ideal clocks
     - -16.2
     - +25.7
     - 32,605, 2.5%
   * - Clock trees, estimated wires
     - -115.5
     - +7.0
     - 40,400, 7.5%
   * - Global routes, before repair
     - -53.8
     - +10.0
     - 48,466, 10.1%
   * - Routed, extracted, SS and FF
     - +3.5
     - +5.3
     - 48,471, 10.1%

Global and detailed routing end without overflow or violation.

Clock trees
-----------

The clk trunk runs along the spine and its eight tile branches arrive within
8 ps of each other. The builder reads the tiles' insertion delay from their
timing views (256.2 ps at SS, 151.8 ps at FF) and delays the register tree to
match, so the tiles' registers stand 12.6 ps after the top registers' mean at
SS and 9.9 ps at FF. The SRAM clock pins, hung on the register tree after it
is built, stand 10.1 ps before the mean at SS::

    clock clk SS registers   9977 pins, 524.0 to 573.1 ps, mean 546.0
    clock clk SS SRAM pins     12 pins, 505.0 to 547.3 ps, mean 535.9
    clock clk SS tile registers 8 pins, 553.2 to 561.2 ps, mean 558.6
    clock ring_clk SS registers 424 pins, 221.8 to 237.7 ps, mean 231.4

A first global route overflowed by 2 tracks at ``u_tile4/clk``, where the
tree's non-default rule (three tracks) met a gcell with one free M5 track.
Rules on the upper levels only (``-apply_ndr half``) removed it.

Static IR drop
--------------

The first whole sign-off run of the top failed its IR check at the northeast
SRAMs::

    fail drop/VDD: 4.5636 % (at most 2.5), 31.9 mV at u_row_buffer.g_bank[0].u_sram.u_macro
    fail drop/VSS: 8.997 % (at most 2.5), 63 mV at u_row_buffer.g_bank[2].u_sram.u_macro

The cells next to those SRAMs read nearly the same drop, so the SRAMs' own
connection was not at fault: the current of the SRAM cluster and the filter
had to spread through M8 and M9 straps that may be no wider than 2 um, a pair
every 25 um on M8 and one strap of each rail every 50 um on M9. The VSS strap
also ended below the last row of VSS pads. M8 now runs a pair every 6.25 um
and M9 a strap of each rail every 25 um, with the pads on every other one and
the VSS pads a quarter pitch east of the VDD pads, which lets the top VSS row
fit. The same check then passed::

    PASS  ir  2 of 2 items passed
    drop/VDD 2.3253 % (at most 2.5), 16.3 mV at u_row_buffer.g_bank[0].u_sram.u_macro
    drop/VSS 1.3189 % (at most 2.5), 9.23 mV at u_tile5

With the tile's drops, the two levels add to 2.73% on VDD and 1.75% on VSS
against 3% (``make check-ir``). The SRAMs'
power is the assumed 3 mW each, so these drops are estimates.

Other findings
--------------

* The scan inputs' setup in functional mode was bounded by one period from
  the registers' mean clock arrival, which left 155 ps for up to 300 um of
  wire to a chain's first flop (``scan_in[32]`` missed by 31.7 ps). Their SI
  pins capture nothing while ``scan_en`` is low, so that setup check was
  made false with its proof (the RTL leaves ``scan_in`` unread, and
  equivalence holds ``scan_en`` at 0); hold stays.
* Gate simulation of the top fails at time 0 in every run, on a queue
  assertion of the tiles' RTL that judges the random start state before the
  reset reaches the tiles. It is listed in ``signoff/pending``.
