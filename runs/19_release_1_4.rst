Release 1.4
===========

``make release`` (``make signoff`` under the release bars) was run on a clean
clone of commit ``a27a697`` in the project's home, so that the locked copies
stood beside it, with ``THREADS=8``, from an empty ``build/``. It rebuilt both
levels from clean to GDS, checked their final DEFs against
``eco/release_1_4.sha256``, built and checked the hand-off views of both
levels, ran the whole sign-off of the tile and then of the top with
``--release``, and the project's own checks. It took 5,008 s (83 minutes, CI
on the same commit sharing the machine for the first 19), and passed all
eleven steps::

    PASS tile
    PASS top
    PASS start
    PASS views
        SIGNOFF PASS blend_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS signoff_blend_tile
    PASS routed
    PASS equivalence
    PASS scan_and_reset
    PASS spares
        SIGNOFF PASS sajama_fsc: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS signoff_sajama_fsc
    PASS physical
    11 passed, 0 failed

Both rebuilt final DEFs have the committed sums, so a later change starts
from the layouts that this run signed off::

    build/flow/sajama_fsc/6_final.def: OK
    build/flow/blend_tile/6_final.def: OK
    PASS  eco start fault: the wrong sum failed

Sign-off
--------

Both levels passed ``lock`` and ``record``: every recorded figure equals that
of the development runs of ``runs/18_spare_cells.rst``. The top's run passed
``levels`` on the tile's run and ``faults`` on the planted block-last mutant::

    PASS  slack        36 of 36 items passed, 839 s
    PASS  drc          3 of 3 items passed, 3245 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 407 s
    PASS  record       17 of 17 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS, hold at FF
     - +3.8 ps, +9.4 ps
     - +9.3 ps, +6.0 ps
   * - Power (the top's with tiles and SRAMs)
     - 24.522 mW
     - 286.388 mW
   * - Static IR drop, VDD
     - 0.43%
     - 2.33% (2.76% with the tile's)

Own checks
----------

The views passed: the top's LEF matches its database and release 1.3's sum,
2,288 top arcs at SS and FF and 1,392 tile arcs at SS, TT and FF match the
netlists. Flat timing, in ``func`` and ``scan_shift``::

    PASS  setup/slow: WNS 3.5 ps, TNS 0.0 ps
    PASS  hold/fast: worst 5.6 ps, TNS 0.0 ps
    PASS  setup/slow: WNS 161.5 ps, TNS 0.0 ps
    PASS  hold/fast: worst 5.6 ps, TNS 0.0 ps
    PASS  slvt/blend_tile: 18.04% of 63676 logic cells are SLVT (at most 32%)
    PASS  slvt/sajama_fsc: 6.13% of 37965 logic cells are SLVT (at most 32%)
    PASS  utilization/blend_tile: 62.19% of 14666 um2 of core (target 62%, passes from 61% to 63%)
    PASS  spare_reach/blend_tile: 7457 registers checked, farthest ... at 29.40 um from c09 (at most 35 um)
    PASS  spare_reach/sajama_fsc: 10411 registers checked, farthest ... at 37.36 um from c11 (at most 45 um)

The routed gate, both proofs with their fault cases, the scan shift and
four-state simulations with theirs, and the spare reach check with its two
fault cases passed.

CI
--

``.ci/run`` (``make ci``) on a clean clone of ``a27a697``, with no environment
but ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, passed all 23 steps in 18.5
minutes beside the release run. A first CI run of ``dd0a207`` failed the
floorplan rules at both levels on the spare flops (``chains/cover``), which
``a27a697`` fixed; a second was spoiled by a stray process of the first
writing into its sign-off folder, and was run again.
