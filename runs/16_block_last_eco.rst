Block-last ECO
==============

Release 1.3 sets bit 63 of the pixel beat on the last beat of every block, as a
functional ECO on release 1.2's routed top (the physical plan, Functional ECO
of release 1.3). The tile is not touched. The figures below come from the
working build of commit ``9bf8bc8`` (``eco-final``, the whole sign-off run of
``signoff/sajama_fsc_eco.toml`` with ``--record`` at ``-j 8``, and ``make
eco-checks``); the release run repeats them from a clean checkout
(``runs/17_release_1_3.rst``).

Start
-----

The ECO starts from the final databases that make builds from this checkout
with release 1.2's scripts. Their DEFs have the sums of release 1.2's own
build, which ``eco/release_1_2.sha256`` holds and ``make eco-start-check``
compares (its fault case, one wrong sum, fails)::

    ddfff768869af58227c7635f2826a4c26f267c4f5532f7d77bee60ed25302bde  build/flow/sajama_fsc/6_final.def
    15f1adb3607e93eeca0924126a2453920ccc1e6b38af90a2b363e6157a769e0f  build/flow/blend_tile/6_final.def

Change
------

Synthesis of the patched copy gave 27,996 cells and 10,411 registers, 10 more
registers than release 1.2's netlist, with gate names changed throughout. The
cone query found the 10 new registers, one changed output
(``pix_out_data[63]``), 39 logic cells and 33 frozen nets that feed them. The
change stage then ran in about 10 s::

    eco: _1684__6548 (TIELOx1_ASAP7_75t_L) removed, net6548 now carries pix_out_data[63]
    eco: u_recon_filter.output_data[63]$_SDFF_PP0_ on clock leaf clknet_leaf_1_u_recon_filter__0137_, 18 flops
    eco: 49 cells added, 1 removed, 86 nets to route, 48 of them new
    eco route: no unrouted nets, 0 router violations
    eco repair: hold meets the 14.0 ps margin at both corners, hold repair skipped

Every new cell lies between x = 636 and 658 um and y = 159 and 210 um
(``sajama_fsc_eco_region.png``, the change's cells in red). The ten flops joined
chain 34, each between two flops of its own leaf, which grew from 3,326 to
3,336 flops; chains 32, 33 and 35 keep 3,325, 3,326 and 424.

Frozen figures
--------------

Sign-off's ``frozen`` passed every kept item (ports, pins, pin order, outline,
placement), and ``goals`` held every bound:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
     - Measured
   * - ``cells_added``
     - 49
     - at most 69
     - 49
   * - ``cells_removed``
     - 1 (the tie cell)
     - at most 1
     - 1
   * - ``cells_resized``
     - 0
     - at most 20
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 86
     - at most 195
     - 96

The goals were written after the first trial run of the change stage and
before any sign-off run of the ECO.

Timing and power
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - ECO'd top
   * - Setup at SS, sign-off
     - +36.9 ps
     - +36.9 ps
   * - Hold at FF, sign-off
     - +9.5 ps
     - +9.5 ps
   * - Flat setup, SS / FF
     - +6.3 / +192.2 ps
     - +6.3 / +192.5 ps
   * - Flat hold, SS / FF
     - +28.2 / +9.2 ps
     - +28.2 / +9.2 ps
   * - Power with tiles and SRAMs (TT, workload)
     - 288.037 mW
     - 288.047 mW
   * - Clock power of the top's own trees
     - 3.431 mW
     - 3.432 mW
   * - IR drop, VDD / VSS
     - 2.33% / 1.31%
     - 2.33% / 1.31%
   * - Cells placed, SLVT share
     - 37,281, 7.39%
     - 37,329, 7.39%
   * - Hold buffers (census)
     - 1,869
     - 1,869

The new paths at sign-off, worst of each kind:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``pix_out_data[63]``, 330 ps output budget
     - +213.9 ps (bit 62: +241.8)
     - +70.5 ps
   * - reset and slots into the port register
     - +199.4 ps
     -
   * - line and index into the slots
     - +553.8 ps
     -
   * - shift hop into a new flop
     -
     - +15.9 ps

No repair was needed: the repair stage found hold at 14.0 ps at FF by its own
extraction and setup met, so the ECO added no buffer and resized no cell. The
top's Liberty gains the clock-to-output arc of ``pix_out_data[63]``: 512.4 ps at
SS and 314.9 ps at FF (bit 62: 485.6 and 302.3 ps). The ECO'd top's LEF is
byte for byte release 1.2's.

Checks
------

``signoff run signoff/sajama_fsc_eco.toml`` gave SIGNOFF PASS with 31 checks in
74 minutes, ``equiv`` proving the ECO'd netlist equal to the resynthesized
patched netlist and ``rtl`` matching it to the patched RTL (132 compare points
on random cycles, as at release 1.2). The bench (12 runs, the new
``+test=block_last`` among them) passed on the RTL and in gate simulation of
both netlists, coverage is 99.6% of lines and 98.5% of branches, and mutants
29 of 30 and 19 of 20 (survivors 18 and 91, as at release 1.2). No drawn
mutant falls in the new logic, so the planted one in
``tests/cases/block_last_mutant.patch`` (bit 63 on line 14) is a fault case::

    PASS  faults       1 of 1 items passed
      block_last_mutant: caught by bench:run/test=workload: BENCH FAIL workload:
      bit 63 (block last) is 1 on beat 240 of its block

The patched bench fails every run on the unpatched RTL, for example
``bit 63 (block last) is 0 at frame 0 block 0 line 15 beat 15 (cycle 1364),
expected 1``. ``make eco-checks`` passed 20 of 20 steps: scan shift through all
36 chains (70,067 flops), four-state on the patched RTL and the ECO'd netlist,
flat timing in both modes at SS and FF, SLVT, IR split, channels, floorplan
rules, clocks, the routed check, the views and the three new checks with their
fault cases. ``make eco-equiv`` proved the ECO'd netlist equal to the patched
RTL.

Attempts that failed
--------------------

* Sign-off's ``frozen`` could not read the flow's database as its start
  (``incompatible database schema revision 0.139 > 0.129``). The start is
  release 1.2's final DEF.
* The first placement drew the reset's copied inverters toward the reset
  synchronizer, so four cells spread from x = 502 to 609 um. The frozen nets'
  trees now include inverter pairs, and each new pin takes the nearest net of
  the tree; every cell then lay in the filter's output corner.
* With nothing to repair, the repair stage wrote the database again while the
  fill was out of it, so ``6_final.def`` lost every filler (56 MB against
  166 MB). None of the own checks saw it. The stage now keeps the change's
  database in that case.
* The first CI run of the ECO (``9bf8bc8``, 23 of 25 steps in 26.9 minutes)
  failed the proof and the ECO's shift check: the proof's recursive make,
  given the patched design as the top's design, rebuilt the frozen top from
  the patched netlist, and the ECO then found no tie cell. The proof now takes
  its design through variables of its own.
* To test that repair cannot move a start cell (review finding E3), repair was
  forced with a 16 ps margin on a copy: 7,843 buffers were added, 0 cells
  resized or moved, setup at SS 31.5 ps and hold at FF 16.5 ps by the flow's
  extraction. A margin over 14 ps reaches thousands of endpoints of the frozen
  top, which the goals would fail.

Weaknesses
----------

* Release 1.2's top sits at exactly 14.0 ps of hold at FF by the flow's
  extraction, the ECO's repair margin. Any drift below it starts a repair of
  the whole top, which the frozen goals catch but the stage does not prevent.
* The bench has 12 runs, sign-off's most, so a later test has to go into an
  existing run. Bit 63 is not specified while ``pix_out_valid`` is low, so a
  mutant of its reset value would survive as mutant 18 does.
* The cone query finds a changed output's old driver only behind port buffers
  and a tie cell, which is what this change needs.
