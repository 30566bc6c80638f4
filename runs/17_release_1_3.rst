Release 1.3
===========

``make release`` (``make signoff`` under the release bars) was run on a clean
clone of commit ``9e66eae`` in the project's home, so that the locked copies
stood beside it, with ``THREADS=8``, from an empty ``build/``. It rebuilt both
levels from clean to GDS, checked their final DEFs against release 1.2's sums,
applied the block-last ECO to the routed top, built and checked the hand-off
views of the tile and the ECO'd top, ran the whole sign-off of the tile and
then of the ECO'd top with ``--release``, and the project's own checks. It
took 6,521 s (109 minutes, CI on the same commit sharing the machine for the
first 26), and passed all eleven steps::

    PASS tile
    PASS top
    PASS eco_start
    PASS eco
    PASS views
        SIGNOFF PASS blend_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS signoff_blend_tile
    PASS routed
    PASS equivalence
    PASS scan_and_reset
        SIGNOFF PASS sajama_fsc_eco: 32 passed; not applicable: antenna, rebuilt
    PASS signoff_sajama_fsc_eco
    PASS physical
    11 passed, 0 failed

Release 1.2's top was not signed off again: its rebuilt DEF has release 1.2's
sum, and the ECO's start check compared both levels before the ECO ran::

    build/flow/sajama_fsc/6_final.def: OK
    build/flow/blend_tile/6_final.def: OK
    PASS  eco start fault: the wrong sum failed

The ECO'd top's final DEF (``6c2c7f04...``) is byte for byte the one on which
``runs/16_block_last_eco.rst`` and ``runs/signoff.csv`` were recorded.

Tile
----

``blend_tile`` gave SIGNOFF PASS with 28 checks, ``lock`` and ``record``
passed, and every figure equal to release 1.2's (``runs/15_release_1_2.rst``).

ECO'd top
---------

::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4119 s
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS sajama_fsc_eco: 32 passed; not applicable: antenna, rebuilt

Setup +36.9 ps at SS, hold +9.5 ps at FF, power 288.05 mW, 49 cells added,
1 removed, 0 resized, 0 moved, 96 nets rerouted, coverage 99.6% of lines and
98.5% of branches, mutants 29 of 30 and 19 of 20 in control, and the planted
mutant of the new logic caught by the bench. Every figure equals the one
recorded in ``runs/signoff.csv``.

Own checks
----------

Every own check passed: the tile's routed gate, the proofs of the tile and of
the ECO'd top with both fault cases, the tile's shift and four-state checks
with every fault case, the tile's SLVT share (19.02%) and clock tree, and
``make eco-checks`` with 20 of 20 steps on the ECO'd top::

    scan shift: 36 of 36 chains delivered, 70067 flops on them, 10135 shift cycles
    chain 34: PASS length 3336, not inverting, 6799 bits compared
    PASS  setup/slow: WNS 6.3 ps, TNS 0.0 ps
    PASS  hold/fast: worst 9.2 ps, TNS 0.0 ps
    PASS  top/VDD: 2.325% (at most 2.5%)
    PASS eco-lef in 3 s

CI
--

``.ci/run`` with no environment but ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``, on a clean clone of ``9e66eae`` and beside the release run,
passed all 25 steps in 26.2 minutes. It could not judge ``lock``, having no
locked copies beside its clone.
