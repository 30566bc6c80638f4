Spare cells and the block-last RTL
==================================

Release 1.4 is a new base of both levels: the block-last change of release
1.3 is in the RTL, both levels carry spare cells for changes in metal alone,
and both are laid out again (the physical plan, Spare cells). The figures of
this record come from the development build of commit ``dd0a207`` (layout
scripts as of ``d44516f``) and its whole sign-off runs (``signoff run --record``); the release run is
``runs/19_release_1_4.rst``.

RTL
---

The locked top bench and frame model check bit 63 on every beat. Run on the
RTL of release 1.3 (``signoff run signoff/sajama_fsc.toml --only
lock,design,bench``), every one of its 11 runs failed on it::

    FAIL  bench        0 of 11 items passed, 213 s
        fail run/test=workload: BENCH FAIL workload: bit 63 (block last) is 0 on beat 256 of its block: flags 0000, ...
        fail run/test=random,seed=1: BENCH FAIL random: bit 63 (block last) is 0 at frame 0 block 0 line 15 beat 15 (cycle 1364), expected 1: ...

With the change of the block-last patch in ``rtl/recon_filter.sv`` and
``+test=block_last`` as the twelfth run, the bench passes on the RTL and, in
sign-off's ``gatesim``, on both netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Top bench runs
     - 12 (patched copy)
     - 12, 16 of 16 items passed
   * - Top coverage, lines / branches
     - 99.6% / 98.5%
     - 99.6% / 98.5%
   * - Top mutants, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 18 and 91, as before)
   * - Tile coverage, mutants
     - 100% / 99.3%, 30 of 30, 19 of 20
     - 100% / 99.3%, 30 of 30, 19 of 20 (RTL unchanged)

Spares placed
-------------

Every count is the plan's. The tile's clusters stand on the region grid; at
the top, 6 come from the regions, one from the pixel-output registers and 20
from covering the rest, one of them at ``rst_n`` beside the core reset
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Function
     - Tile, per cluster and in all (20 clusters)
     - Top, per cluster and in all (27 clusters)
   * - INVx1
     - 2, 40
     - 4, 108
   * - BUFx2
     - 2, 40
     - 2, 54
   * - NAND2x1
     - 3, 60
     - 3, 81
   * - NOR2x1
     - 3, 60
     - 3, 81
   * - AOI21x1
     - 1, 20
     - 1, 27
   * - OAI21x1
     - 1, 20
     - 1, 27
   * - XOR2x2
     - 3, 60
     - 4, 108
   * - SDFHx1
     - 1, 20 (all on ``clk``)
     - 2, 54 (48 on ``clk``, 6 on ``ring_clk``)
   * - TIEHIx1, TIELOx1
     - 2, 40
     - 2, 54
   * - Cells, area
     - 360, 38.5 um2 (0.42% of the tile's cells)
     - 594, 68.5 um2 (1.00% of the top's own cells)

``make check-spares`` on the routed databases::

    PASS  spare_spread/blend_tile: widest cluster c04, spare_c04_flop_0 at 4.58 um from its centre (at most 10 um)
    PASS  spare_reach/blend_tile: 7457 registers checked, farthest g_lane\[1\].u_lane.u_e3.data_out\[164\]$_DFF_P_ at 29.40 um from c09 (at most 35 um)
    PASS  spare_flop_reach/blend_tile: 7457 registers on clk, each within 35 um of a complete cluster with a spare flop on its clock
    PASS  spare_spread/sajama_fsc: widest cluster c24, spare_c24_flop_1 at 6.65 um from its centre (at most 10 um)
    PASS  spare_reach/sajama_fsc: 10411 registers checked, farthest u_tile_buffer.g_bank\[7\].u_fifo.g_entry\[2\].entry_data\[29\]$_DFF_P_ at 37.36 um from c11 (at most 45 um)
      ring_clk: 424 registers checked against 5 clusters, farthest u_ring_node.word\[14\]$_DFF_P_ at 21.38 um from c09, 0 beyond
    PASS  spare_flop_reach/sajama_fsc: 10411 registers on clk and ring_clk, each within 45 um of a complete cluster with a spare flop on its clock
    PASS  fault/spares: the check failed
    PASS  fault/spares_spread: the check failed on the spread

The ties, the open outputs and the spare flops' clocks pass at both levels.
Six clusters, with 24 XOR gates, stand within 90 um of the ring map's
registers. The pictures mark the spares in red:
``runs/blend_tile_spares.png`` and ``runs/sajama_fsc_spares.png``; the
layouts are ``runs/blend_tile_routed.png`` and ``runs/sajama_fsc_routed.png``.

Release 1.3 and 1.4
-------------------

Sign-off figures, apart from hold buffers (``flow/common/hold_census.tcl``)
and the SLVT share (the final stage's count).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.3
     - Tile 1.4
     - Top 1.3
     - Top 1.4
     - Aim
   * - Setup at SS
     - +7.1 ps
     - +3.8 ps
     - +36.9 ps
     - +9.3 ps
     - positive: met
   * - Hold at FF
     - +12.8 ps
     - +9.4 ps
     - +9.5 ps
     - +6.0 ps
     - at least +5 ps: met
   * - Hold buffers
     - 2,206
     - 1,548
     - 1,869
     - 2,050
     - at most 2,427 and 2,056: met
   * - SLVT share
     - 19.0% of 64,459
     - 18.0% of 63,676
     - 7.39% of 37,329
     - 6.1% of 37,985
     - not above 1.3's: met
   * - Routed utilization
     - 62.60%
     - 62.19%
     -
     -
     - 61% to 63%: met
   * - Power
     - 24.909 mW
     - 24.522 mW
     - 288.047 mW
     - 286.388 mW
     - up by at most 0.86 mW: met
   * - Static IR drop
     - 0.39%
     - 0.43%
     - 2.33%
     - 2.33%
     - 0.5% and 2.5%: met
   * - Flat timing, setup SS / hold FF
     -
     -
     - +6.3 / +9.2 ps
     - +3.5 / +5.6 ps (shift +161.5 / +5.6 ps)
     - positive / at least +5 ps

Sign-off's own power figures give the spare cells 34.2 uW in each tile (20
flops at 1.69 uW, the gates' leakage nearly nothing) and 82.6 uW at the top,
0.36 mW in all with the eight tiles, inside the plan's estimate of 0.86 mW,
which also counts the spare flops' leaf wires. The tile's power fell, since
its hold buffers did.

Attempts
--------

Each run was judged at the routed database and the sign-off's timing. All
layouts were built at 8 threads.

#. The first tile came out of the tree stage at the 21% SLVT bound and ended
   at 20.3%, against 19.0%. The bound is now 19.5% of the tree stage's cells.
#. The first top had 38 clusters, several only 4 um apart, where neighbouring
   grid boxes each took their uncovered registers. The cover pass now counts
   the clusters already made, and the top fell to 26.
#. The top then ended with 3,634 hold buffers, 1,833 of them from the ECO
   stage, which padded the whole top for one endpoint at 10.4 ps under its
   14 ps margin. Its SLVT share was 7.7%, ``u_core_reset.stage1`` stood 235
   um from every cluster (moved to ``rst_n`` after the spares were made),
   and between placement and the final layout 274 of 300 tile spares moved
   more than 5 um. The ECO stage now mends up to 100 endpoints one by one,
   the top returns SLVT cells as the tile does (8% of the tree stage's
   cells), the spares are made after the reset synchronizers move and held
   in place once legalized. Two trials on copies showed how far the top's
   hold buffers move with the tree: 1,799 with no spares at the top, 2,011
   with spares but no clock on their flops.
#. Sign-off's netlist reader refused the tie nets, which had their tie
   cells' names; they are ``spare_<cluster>_high`` and ``_low`` now.
#. The top's sign-off missed setup by 13.3 ps from ``pix_out_ready``, where
   the flow read +0.7 ps: the SDC's port budgets count from the register at
   the mean clock arrival, which the timer picked before the extracted wires
   were read. The routed, ECO and final stages read the SDC again after
   extraction.
#. The top's sign-off then missed hold by 0.9 ps at FF from
   ``u_tile6/drain_data[15]``, where the flow read +17.0 ps. The layout
   tool's extraction read the clock nets about 12% lighter than sign-off's;
   with sign-off's SPEF read in, the same timer read -0.93 ps. The ECO and
   final stages extract as sign-off does, and the ECO stage mends every
   endpoint under 5.5 ps (15 on that layout).
#. The tree stage's SLVT return tried to resize a don't-touch reset port
   buffer (ODB-0368); it skips don't-touch cells.
#. The hold margins were measured again on the resulting layouts (``make
   tile-hold-margins top-hold-margins``). The tile's routed stage erred by
   2.4 ps at most and the flat top took nothing, so its margin fell from
   11.5 to 7.5 ps and its hold buffers from 2,047 to 1,548. The top's routed
   stage erred by up to 18.6 ps on the tiles' outputs and 14.7 ps from
   ``splat_in_valid``, both its extraction's; it keeps 14 ps, and the ECO
   stage mended one endpoint. The top's hold buffers came to 2,050.

#. Two own checks counted the spare flops as scan flops on no chain: the scan
   shift check (7,477 flops against 7,457 on the chains) and the floorplan
   rules' ``chains/cover``, seen in a CI run of ``dd0a207``. Both leave the
   spare flops out now; ``chains/cover`` fails a spare flop that is on a
   chain.

Measured on the final layouts, the ECO stage's error against sign-off was
0.9 ps at most at FF (1.1 ps at SS), over the 0.5 ps that its 5.5 ps margin
allows. The margin was not raised in this release: the top's sign-off hold is
+6.0 ps and the tile's +9.4 ps. A later base sets it to 6.5 ps.

The first whole sign-off of the top ran beside the tile's and failed only
``levels`` ("no run of its own has judged this GDS"), since the tile's run had
not ended when the top's began, and without it the top's power left out the
tiles (90.2 mW). ``--only levels`` passed once the tile's run had ended, and
the top's whole run was repeated after it: SIGNOFF PASS with 30 checks, power
286.388 mW.

Not done
--------

* No trial change was made through the spares. The review's four cases are
  worked on paper in ``doc/design_review.rst`` (P1 to P7), and the exp-table
  change is a listed limit of the plan.
* The top's setup at SS fell from +36.9 to +9.3 ps, and the tile's from +7.1
  to +3.8 ps; both come from the SLVT bounds and the new layouts, and no aim
  asked for more.
