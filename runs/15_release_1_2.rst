Release 1.2
===========

``make release`` (``make signoff`` under the release bars) was run on a clean
clone of commit ``754f40f`` in the project's home, so that the locked copies
stood beside it, with ``THREADS=8``, from an empty ``build/``. It rebuilt both
levels from clean to GDS, built and checked the hand-off views, ran the whole
sign-off of the tile and then of the top with ``--release``, and the
project's own checks. It took 5,289 s (88 minutes), and passed all nine
steps. Both levels gave SIGNOFF PASS, with ``lock`` passed at both, which the
release run of 1.1 could not judge in its checkout.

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

Both final DEFs are byte for byte equal to those of the layouts on which
``runs/14_hold_recovery.rst`` and ``runs/signoff.csv`` were recorded.

Tile
----

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 553 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  power        3 of 3 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS blend_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +7.1 ps (SS, lane 0's stage e4 into stage e5), hold +12.8 ps (FF, a
shift hop inside the control's payload slot 1), coverage 100% of lines and
99.3% of branches, mutants 30 of 30 and 19 of 20 in control (survivor 97),
power 24.91 mW on the sustained workload at TT, IR drop 0.39% on VDD and on
VSS, 64,459 cells placed, die 114.156 x 133.110 um. Every figure equals the
one recorded in ``runs/signoff.csv``.

Top
---

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 833 s
    PASS  gatesim      22 of 22 items passed, 1012 s
    PASS  slack        36 of 36 items passed, 1186 s
    PASS  power        4 of 4 items passed, 1290 s
    PASS  clocks       16 of 16 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 1850 s
    PASS  routing      6 of 6 items passed, 1955 s
    PASS  mutants      2 of 2 items passed, 2432 s
    PASS  drc          3 of 3 items passed, 3980 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sajama_fsc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +36.9 ps (SS, ``rst_n`` into the core reset synchronizer), hold +9.5 ps
(FF, ``u_tile6``'s feed credit into the feed pipe), coverage 99.6% of lines
and 98.5% of branches, mutants 29 of 30 and 19 of 20 in control (survivors 18
and 91), power 288.04 mW with 280.51 mW in the tiles and SRAMs, 37,281 own
cells placed with 1,869 hold buffers. Every figure equals the one recorded in
``runs/signoff.csv``.

Own checks
----------

Flat timing met setup at +6.3 ps (SS) and +192.2 ps (FF) and hold at +28.2 ps
(SS) and +9.2 ps (FF). SLVT is 19.02% of the tile's cells and 7.39% of the
top's. The tile's routed utilization is 62.60%, every channel between tiles
is 6.372 um and a tile's back edge stands 5.94 um from the die's. The clock
balance check put every tile's registers within -6.0 to +15.5 ps of the top
registers' mean on the flow's extraction. The IR split read 0.392% + 2.325% =
2.717% on VDD and 0.387% + 1.308% = 1.694% on VSS. The views passed their
checks (309 pins; 2,280 arcs of the top at SS and FF, at most 1.13 ps off;
1,392 arcs of the tile at SS, TT and FF, at most 0.38 ps off). The routed
gate, equivalence with its fault cases, and the scan-shift and four-state
simulations with theirs all passed.

CI
--

``.ci/run``, with no environment but ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``, ran on a clean clone of ``754f40f`` once the release run had
ended and passed all 18 steps in 19.9 minutes, the hold measurement's fault
case among them.
