Release 1.1
===========

``make release`` (``make signoff`` under the release bars) was run on a clean
clone of commit ``636b34b`` in the project's home, with ``THREADS=8``, from an
empty ``build/``. It rebuilt both levels from clean to GDS, built and checked
the hand-off views, ran the whole sign-off of the tile and then of the top
with ``--release``, and the project's own checks. It took 5,934 s
(99 minutes), and passed all nine steps. Both levels gave
SIGNOFF PASS.

::

    PASS tile
    PASS top
    PASS views
        SIGNOFF PASS blend_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS signoff_blend_tile
    PASS routed
    PASS equivalence
    PASS scan_and_reset
        SIGNOFF PASS sajama_fsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS signoff_sajama_fsc
    PASS physical
    9 passed, 0 failed

An earlier start of the same run on the same commit was cut off in the tile's
sign-off by a stop of the machine, after its ``tile``, ``top`` and ``views``
steps had passed; nothing of it is used here.

Tile
----

::

    PASS  slack        30 of 30 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 710 s
    PASS  drc          3 of 3 items passed, 752 s
    PASS  gatesim      24 of 24 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 886 s
    PASS  clocks       10 of 10 items passed, 897 s
    PASS  power        3 of 3 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS blend_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +19.0 ps (SS, ``feed_data[44]`` into the feed FIFO), hold +12.4 ps
(FF, lane 0's stage e1 into the scan input of
stage e2), coverage 100% of lines and 99.3% of branches,
mutants 30 of 30 and 19 of 20 in control (survivor 97), power 24.94 mW on the
sustained workload at TT, IR drop 0.42% on VDD and 0.49% on VSS, 57,467
cells counted by ``size`` (57,492 synthesized with buffers and ties), DRC
clean on 36 sampled windows. Every figure equals the one recorded in
``runs/signoff.csv``.

Top
---

::

    PASS  slack        36 of 36 items passed, 731 s
    PASS  gatesim      22 of 22 items passed, 1121 s
    PASS  clocks       16 of 16 items passed, 1212 s
    PASS  power        4 of 4 items passed, 1347 s
    PASS  ir           2 of 2 items passed, 1842 s
    PASS  routing      6 of 6 items passed, 2172 s
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  drc          3 of 3 items passed, 4456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sajama_fsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +32.0 ps (SS, ``pix_out_ready`` to the sequencer), hold +7.7 ps (FF,
``ring_in_data[6]`` into the ring node), coverage 99.6% of lines and 98.5% of
branches, mutants 29 of 30 and 19 of 20 in control (survivors 18 and 91),
27,958 cells synthesized, 37,776 placed, of which 2,606 are hold buffers
(``make top-hold-census``), power 288.4 mW with the tiles and SRAMs, clock
power of the top's own trees 3.526 mW, IR drop 2.33% on VDD and 1.31% on VSS,
DRC clean on 468 sampled windows. The ``clocks`` check found the port
registers of ``clk`` within 16.3 ps of their mean at SS (at most 37.0 ps),
and ``levels`` read the tile's report of this run as a pass. Every figure
equals the one recorded in ``runs/signoff.csv``.

After the run, ``make THREADS=4 tile-clock-census top-clock-census`` ran in
the release checkout, on the run's final layouts and sign-off parasitics.
Every figure it gave equals the 1.1 column of ``runs/12_clock_recovery.rst``:
the top's registers at 464.1 ps (443.3 to 492.7) at SS and 301.1 ps at FF,
the tiles' registers at 471.6 and 298.2 ps, the SRAM clock pins at 434.0 and
288.0 ps, the tile's registers at 204.5 and 123.2 ps, 2,606 hold buffers at
the top and 6,108 in the tile. ``make pictures tile-picture top-picture``
then drew the layout pictures in ``runs/`` from the same layouts.

Hand-off views
--------------

The written views were raised where the view writer gave a setup arc early
at 20 ps slews, and checked at every port arc against each level's routed
netlist:

::

    build/flow/blend_tile/blend_tile_slow.lib: setup of 272 arcs raised, by at most 0.25 ps
    build/flow/blend_tile/blend_tile_typical.lib: setup of 272 arcs raised, by at most 0.25 ps
    build/flow/blend_tile/blend_tile_fast.lib: setup of 272 arcs raised, by at most 0.26 ps
    build/views/sajama_fsc_slow.lib: setup of 300 arcs raised, by at most 1.63 ps
    build/views/sajama_fsc_fast.lib: setup of 300 arcs raised, by at most 1.65 ps
    PASS: build/views/sajama_fsc.lef matches build/flow/sajama_fsc/6_final.odb
    20/20  clock_to_output_min    236    -1.05 ps (rise splat_in_ready)
    40/80  setup                  300    -3.39 ps (fall scan_en)
    PASS: 2280 arcs of build/views/sajama_fsc_slow.lib match the netlist at SS
    40/80  setup                  300    -3.44 ps (fall scan_en)
    PASS: 2280 arcs of build/views/sajama_fsc_fast.lib match the netlist at FF
    20/20  clock_to_output_min     76    -0.36 ps (rise drain_data[0])
    PASS: 1392 arcs of build/views/blend_tile_slow.lib match the netlist at SS
    PASS: 1392 arcs of build/views/blend_tile_typical.lib match the netlist at TT
    PASS: 1392 arcs of build/views/blend_tile_fast.lib match the netlist at FF

The lines shown are among the largest differences; the tile's views
differ from the netlist by at most 0.36 ps at either pair of slews, and the
top's by at most 1.05 ps at 20/20 ps and 3.44 ps at 40/80 ps, on the 2.5 ns
setup of ``scan_en``, which is not padded there. Each view was written in a
session of its own corner.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed gate, tile
     - setup +16.4 / +121.8 ps, hold +34.0 / +12.9 ps (SS / FF), router DRC 0;
       scan shift mode setup +3,258.0 / +3,361.1 ps
   * - Routed gate, top
     - setup +36.0 / +179.8 ps, hold +25.9 / +8.2 ps (SS / FF), router DRC 0
   * - Equivalence
     - both levels equal to their RTL with x strict (exit 0); the tile's
       fault was found, and the top's on ``scan_out``
   * - Scan shift
     - tile: 4 of 4 chains (1,864, 1,864, 1,864 and 1,865 flops, 7,457 in
       all); top: 36 of 36 chains, 70,057 flops; both fault cases failed as
       they should
   * - Four-state reset
     - pass on RTL and netlists at both levels; the three fault cases and
       the tile's queue assertion failed as they should
   * - Flat timing, SS
     - setup +20.2 ps, hold +24.1 ps; across tile boundaries +128.1 and
       +66.5 ps
   * - Flat timing, FF
     - setup +177.3 ps, hold +7.7 ps; across tile boundaries +372.1 and
       +19.9 ps
   * - SLVT share
     - tile 21.99% of 67,045 cells, top 8.72% of 37,776 (at most 32%)
   * - Tile utilization
     - 62.36% of 15,089 um2 of core (61% to 63%)
   * - Channels
     - 6.372 um between tiles, 2.160 um at the edges (at most 12 um)
   * - Clock balance
     - tile registers 20.0 ps before to 5.5 ps after the top's mean of
       450.9 ps, as the final stage's parasitics give it (within 30 ps)
   * - IR split
     - VDD 0.423% + 2.326% = 2.749%, VSS 0.489% + 1.311% = 1.800% (at most
       3%); SRAM power 3 mW assumed; 64 VDD and 69 VSS pads on the 50 um grid

What was not run here: ``make mutant-proofs`` (tile mutant 97, a listed
miss, see ``runs/09_mutant_survivors.rst``) and the fault cases of the own
checks other than equivalence and the simulations, which ``make ci`` and
their own targets run.

Lock
----

The ``lock`` check was not applicable at either level in this run: the
release's clean checkout holds no locked copy to compare with. In the
working checkout, on the same commit, ``signoff run --only lock`` passed at
both levels (3 of 3 items each).

Record
------

The ``record`` check of both levels compared against ``runs/signoff.csv``,
which was recorded on the layouts of ``636b34b`` before this run, and
passed, 17 of 17 items at each level. No figure moved, so the record was not
written again.
