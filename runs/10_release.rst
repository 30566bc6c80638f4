Release run
===========

``make release`` (``make signoff`` under the release bars) was run on a clean
checkout of commit 1918dfa. It rebuilt both levels from clean to GDS, built and
checked the hand-off views, ran the whole sign-off of the tile and then of the
top with ``--release``, and the project's own checks. It took 4,906 s (82
minutes), and gave 8 passed and 1 failed. The checkout lies outside the
project's home, so sign-off's ``lock`` check had nothing to compare and printed
N/A; CI runs it.

The run was started on commit 0e4c3c9. While the tile was being signed off,
the checkout was moved on to 1918dfa, which changes only ``runs/signoff.csv``
(the top's power, recorded with the tile's whole run in place), before the
top's sign-off read it. Every other input is the same in both commits.

Tile
----

::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS blend_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +14.5 ps (SS), hold +12.1 ps (FF), coverage 100% of lines and 99.3% of
branches, mutants 30 of 30 and 19 of 20 in control (survivor 97), power
25.1 mW, IR drop 0.43%, clock latency 230 ps.

Top
---

::

    PASS  gatesim      22 of 22 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL sajama_fsc (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +34.9 ps (SS), hold +7.5 ps (FF), coverage 99.6% and 98.5%, mutants 29
of 30 and 19 of 20 (survivors 18 and 91), 40,368 cells placed, power 289.9 mW
with the tiles, IR drop 2.33% on VDD, DRC clean on its sampled windows, clock
latency 538 ps.

The one failure is new with commit 1c4d48e, which put each reset
synchronizer's first stage at its pin to mend a -6.1 ps setup miss on
``rst_n``. Setup repair at the clock-tree stage then removed the buffer
between ``rst_n`` and that flop. Commit 9987975 keeps the two reset ports'
buffers through repair. On its layout, a run of ``electrical``, ``slack``,
``clocks``, ``parasitics``, ``placement`` and ``routing`` alone passed all six
(setup +40.3 ps, hold +8.0 ps, cell area 6,891.8 um2, 1.3% over the recorded
figure). No whole run of 9987975 was made.

Own checks
----------

All passed: the routed gate, equivalence of both levels with x strict and the
top's fault case, the scan and reset simulations, the views (LEF, and 30 arcs
of the top's Liberty at SS and FF within 0.9 ps), and the physical checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, SS
     - setup +14.6 ps, hold +26.1 ps; across tile boundaries +129.0 and +55.6 ps
   * - Flat timing, FF
     - setup +187.4 ps, hold +7.5 ps; across tile boundaries +386.1 and +27.4 ps
   * - SLVT share
     - tile 28.74%, top 5.55%
   * - Tile utilization
     - 62.08%
   * - Channels
     - 6.372 um between tiles
   * - Clock balance
     - tile registers 13.6 to 21.7 ps before the top's mean of 522.2 ps (within 30 ps)
   * - IR split
     - VDD 0.406% + 2.326% = 2.732%, VSS 0.430% + 1.319% = 1.749% (at most 3%)
