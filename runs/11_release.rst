Release 1.0
===========

``make release`` (``make signoff`` under the release bars) was run on a clean
clone of commit ``d6a44ad`` in the project's home, with ``THREADS=8``. It
rebuilt both levels from clean to GDS, built and checked the hand-off views,
ran the whole sign-off of the tile and then of the top with ``--release``,
and the project's own checks. It took 5,582 s (93 minutes), and passed all
nine steps. Both levels gave SIGNOFF PASS, and this time the ``lock`` check
ran and passed at both levels.

::

    PASS tile
    PASS top
    PASS views
        SIGNOFF PASS blend_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS signoff_blend_tile
    PASS routed
    PASS equivalence
    PASS scan_and_reset
        SIGNOFF PASS sajama_fsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS signoff_sajama_fsc
    PASS physical
    9 passed, 0 failed

The layout is that of commit ``9987975``, which keeps the port buffers of
``rst_n`` and ``ring_rst_n`` through timing repair. Its top had failed
``electrical`` in the release run of ``1918dfa`` (``runs/10_release.rst``).
An earlier start of this run, on commit ``06f4025``, was stopped after its
views step had failed (below); the layout and every sign-off input are the
same in both commits.

Tile
----

::

    PASS  slack        30 of 30 items passed, 208 s
    PASS  gatesim      24 of 24 items passed, 855 s
    PASS  coverage     3 of 3 items passed, 777 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS blend_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +14.5 ps (SS), hold +12.1 ps (FF), coverage 100% of lines and 99.3% of
branches, mutants 30 of 30 and 19 of 20 in control (survivor 97), power
25.09 mW, IR drop 0.43%, 57,492 cells synthesized.

Top
---

::

    PASS  electrical   13 of 13 items passed, 918 s
    PASS  slack        36 of 36 items passed, 920 s
    PASS  gatesim      22 of 22 items passed, 777 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  mutants      2 of 2 items passed, 2202 s
    PASS  drc          3 of 3 items passed, 4189 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sajama_fsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +40.3 ps (SS, ``pix_out_ready`` to the sequencer), hold +8.0 ps (FF),
coverage 99.6% of lines and 98.5% of branches, mutants 29 of 30 and 19 of 20
(survivors 18 and 91), 41,191 cells placed, of which 4,509 are hold buffers
(``make top-hold-census``), power 289.9 mW with the tiles, IR drop 2.33% on
VDD and 1.32% on VSS, DRC clean on its sampled windows.

Hand-off views
--------------

The start on ``06f4025`` failed its views step on one arc:

::

    setup                  pix_out_ready             -206.2    -209.4    -3.2     2.1 FAIL
    FAIL: 1 of 30 arcs of build/views/sajama_fsc_slow.lib differ from the netlist at SS

The view writer left out the worst path from ``pix_out_ready`` (falling),
which passes a full adder's carry-to-sum arc, and took the next one, to
``u_output_fifo.count[3]``. Timed at every port, its setup arcs were up to
1.8 ps early elsewhere too, while its hold and clock-to-output arcs agreed
within 0.8 ps. Commit ``b5a4244`` raises every setup arc of the written view
to the routed netlist's figure at 20 ps slews where that is later, and
checks all arcs at two pairs of slews. The unpadded view of this layout fails
the new check on ``pix_out_ready`` at both pairs. In the release run:

::

    build/views/sajama_fsc_slow.lib: setup of 300 arcs raised, by at most 3.22 ps
    build/views/sajama_fsc_fast.lib: setup of 300 arcs raised, by at most 2.06 ps
    40/80  setup                  300    -2.9 ps (rise scan_en)
    PASS: 2280 arcs of build/views/sajama_fsc_slow.lib match the netlist at SS
    40/80  setup                  300    -2.9 ps (fall scan_en)
    PASS: 2280 arcs of build/views/sajama_fsc_fast.lib match the netlist at FF

The LEF check passed with 309 pins and 440 shapes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed gate, tile
     - setup +10.7 / +121.2 ps, hold +26.3 / +12.4 ps (SS / FF), router DRC 0
   * - Routed gate, top
     - setup +37.4 / +185.5 ps, hold +22.9 / +8.9 ps (SS / FF), router DRC 0
   * - Equivalence
     - both levels equal to their RTL with x strict; both fault cases found
   * - Scan shift
     - 4 tile chains (1,864 and 1,865 flops), 36 top chains
   * - Flat timing, SS
     - setup +14.6 ps, hold +23.3 ps; across tile boundaries +143.5 and +52.5 ps
   * - Flat timing, FF
     - setup +184.2 ps, hold +8.0 ps; across tile boundaries +378.4 and +26.3 ps
   * - SLVT share
     - tile 28.74%, top 6.42%
   * - Tile utilization
     - 62.08%
   * - Channels
     - 6.372 um between tiles
   * - Clock balance
     - tile registers 15.3 to 24.4 ps before the top's mean of 521.4 ps (within 30 ps)
   * - IR split
     - VDD 0.406% + 2.326% = 2.732%, VSS 0.430% + 1.319% = 1.749% (at most 3%)

What was not run here: ``make mutant-proofs`` (tile mutant 97, a listed
miss, see ``runs/09_mutant_survivors.rst``) and the fault cases of the own
checks other than equivalence and the simulations (the ``scan_and_reset``
step runs ``make sim-checks``, which includes ``sim-faults``), which ``make
ci`` and their own targets run.

Record
------

The release run's ``record`` check compared against figures recorded on the
layout of commit ``1c4d48e``. After the run, the top's ``placement``,
``slack``, ``routing`` and ``power`` were run again with ``--record`` on the
release build, with the tile's whole run in place, and wrote the release
layout's figures to ``runs/signoff.csv``: cell area 6,891.76 um2 (was
6,805.42), setup +40.3 ps (+34.9), hold +8.0 ps (+7.5), wire length
562,999 um (568,254) and power 289.891 mW (289.868). The tile's figures did
not move.
