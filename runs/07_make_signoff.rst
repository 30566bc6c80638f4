Sign-off from a clean build
===========================

``make signoff`` was run once on commit 65d4c0f. It rebuilt both levels from
clean to GDS, ran the whole sign-off of the tile and then of the top, and the
project's own checks. The rebuilt tile came out identical in its figures to
the one recorded in ``05_tile_routed.rst`` (setup +14.5 ps, hold +12.1 ps).

Tile
----

::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS blend_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures: coverage 100% of lines and 99.3% of branches, mutants 29 of 30 and
19 of 20, clock latency 230 ps and skew 28.7 ps, port skew 4.8 ps, power
25.1 mW, IR drop 0.43%.

Top
---

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4948 s
    PASS  levels       1 of 1 items passed
    FAIL  record       16 of 17 items passed
            fail cell_area_um2: 7447.6, recorded as 7209.2 (within 144)
    SIGNOFF FAIL sajama_fsc (not signed off): 28 passed; failed: record; open: gatesim;
        not applicable: frozen, antenna, rebuilt, faults

The recorded figures came from the top's first whole run, before the M8/M9
grid was made denser; the repairs on the new grid gave 3.3% more cell area.
The placement figures were recorded again afterwards, by a run of ``size``
and ``placement`` alone (``--record``), so the other recorded figures of the
top still come from that first run; all of them lay within their bounds here.
``gatesim`` is open (``signoff/pending``). Top slack at sign-off is +4.3 ps
setup and +8.1 ps hold.

Own checks
----------

The routed gate, equivalence, and the scan and reset simulations passed. Of
the physical checks, flat timing failed on hold at SS (-7.3 ps on
``splat_in_data[61]``, listed in ``signoff/pending``), which stopped the rest
of that step; run on their own afterwards, the SLVT share (tile 28.7%, top
10.1%), utilization (62.08%), channels (6.372 um), clock balance (worst
-16.7 ps) and IR split (2.73% and 1.75%) passed. ``make signoff`` now runs
the physical checks with ``-k``, so that one miss no longer hides the others.
The whole command took 113 minutes.
