Release 1.5
===========

``make release THREADS=8 SIGNOFF_JOBS=14`` (``make signoff`` under the
release bars) was run on a clean clone of commit ``963c6c6`` in the project's
home, so that the locked copies stood beside it, from an empty ``build/``. It
rebuilt both levels from clean to GDS at 8 threads, checked their final DEFs
against ``eco/release_1_5.sha256``, built and checked the hand-off views of
both levels, ran the whole sign-off of the tile and then of the top with
``--release`` at 14 jobs, and the project's own checks. It took 150
minutes, CI on the same commit sharing the machine for the first 49, and
passed all eleven steps::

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
of the development runs of ``runs/20_ring_reset.rst``. The top's run passed
``levels`` on the tile's run and ``faults`` on the planted block-last mutant::

    PASS  slack        36 of 36 items passed, 1547 s
    PASS  drc          3 of 3 items passed, 4963 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       1 of 1 items passed, 654 s
    PASS  record       17 of 17 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup at SS, hold at FF
     - +3.8 ps, +9.4 ps
     - +30.6 ps, +5.7 ps
   * - Power (the top's with tiles and SRAMs)
     - 24.522 mW
     - 285.327 mW
   * - Static IR drop, VDD
     - 0.43%
     - 2.33% (2.76% with the tile's)

Own checks
----------

Flat timing, in ``func`` and ``scan_shift``, and the other physical checks::

    PASS  setup/slow: WNS 3.5 ps, TNS 0.0 ps
    PASS  hold/slow: worst 18.1 ps, TNS 0.0 ps
    PASS  setup/fast: WNS 180.1 ps, TNS 0.0 ps
    PASS  hold/fast: worst 5.5 ps, TNS 0.0 ps
    PASS  setup/slow: WNS 135.1 ps, TNS 0.0 ps
    PASS  hold/slow: worst 18.1 ps, TNS 0.0 ps
    PASS  setup/fast: WNS 354.5 ps, TNS 0.0 ps
    PASS  hold/fast: worst 5.5 ps, TNS 0.0 ps
    PASS  slvt/blend_tile: 18.04% of 63676 logic cells are SLVT (at most 32%)
    PASS  slvt/sajama_fsc: 6.39% of 37634 logic cells are SLVT (at most 32%)
    PASS  utilization/blend_tile: 62.19% of 14666 um2 of core (target 62%, passes from 61% to 63%)
    PASS  spare_reach/blend_tile: 7457 registers checked, farthest g_lane\[1\].u_lane.u_e3.data_out\[164\]$_DFF_P_ at 29.40 um from c09 (at most 35 um)
    PASS  spare_reach/sajama_fsc: 10411 registers checked, farthest u_tile_buffer.g_bank\[2\].low_entry\[29\]$_DFF_P_ at 43.89 um from c22 (at most 45 um)

The routed gate, both proofs with their fault cases, the scan shift,
four-state and ring node simulations with theirs, the views, and the spare
reach check with its two fault cases passed.

CI
--

``.ci/run`` (``make ci``) on a clean clone of ``963c6c6``, with no environment
but ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, at the lowest priority beside
the release run, passed all 25 steps in 48.7 minutes, the ring node's bench
and its fault case among them.
