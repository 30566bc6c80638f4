Design review
=============

The plan was reviewed against the statement of work before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Tests are named as ``bench +test=NAME`` runs of the tile bench
(``blend_tile_tb``) or of the top bench (``sajama_fsc_tb``). A second review
of the plan found the cases S1 to S4. The clock structure of both levels was
reviewed the same way when it was rebuilt, given only the statement of work
and the plan; its findings are K1 to K11, with estimates of the reviewer's
own where the kit gives no figure. The plan of release 1.2 for the scan chains, the hold
margins and the tile's outline was reviewed the same way; its findings are
H1 to H8. The plan of release 1.3's functional ECO (bit 63 of the pixel beat)
was reviewed the same way, given only the statement of work, the change and
the plan; its findings are E1 to E6. The spare-cell plan of release 1.4 was
reviewed the same way, given only the statement of work, the job and the
plan, with the placed layouts of its first runs to work the cases on; its
findings are P1 to P7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last splat of a pass covers entries 0 to 3 and the pass end follows
       at once. The sweep clears entry 0 while the splat is still in E1 to E5,
       so the bin drains without it and its result lands in the next pass.
     - serious
     - The sweep starts only when every operation of the pass has written
       back. An assertion holds that the clear port and a lane never write
       one entry in one cycle.
     - ``blend_tile_tb +test=pass_end``
   * - R2
     - Two opaque full-bin splats retire all 32 entries. The next pass's first
       splat finds every entry retired and is dropped.
     - serious
     - A retired vector per tile, cleared at pass start and set only by the
       current pass.
     - ``blend_tile_tb +test=retire``
   * - R3
     - With forwarding into the read port only, one-entry splats on one entry
       issue every third cycle.
     - serious
     - Forward ``T'`` from B1 to B1 and the colour from B2 to B2, so dependent
       operations issue back to back. The loop closes in one cycle with no
       exception.
     - ``blend_tile_tb +test=forward``; placed timing of the loop in ``runs/02_tile_trial_placement.rst``
   * - R4
     - A gaze commit between the sort unit's frame end and the compositor's
       makes the two sides cut a frame differently, with no error.
     - serious
     - A frame-start word names the configuration; the core holds two.
     - ``sajama_fsc_tb +test=config``
   * - R5
     - The filter lags the feeder by up to 16 passes, and rebuilds the end of
       frame N with frame N+1's rates.
     - serious
     - Each frame's configuration and every block's rate reach the filter
       through queues.
     - ``sajama_fsc_tb +test=rates``
   * - R6
     - Sixteen white splats at alpha 32/256 over white give 4095, which rounds
       to 1024 and wraps to black.
     - serious
     - Colour sums saturate at 4095 and resolved values at 1023.
     - ``blend_tile_tb +test=resolve``
   * - R7
     - A half-rate block beside a quarter-rate one needs a left sample at a
       row the neighbour never sampled, and the upper-left corner is
       overwritten in the row buffer before it is read.
     - serious
     - Neighbours contribute output pixels: the row buffer, the left column
       registers and a corner register.
     - ``sajama_fsc_tb +test=rates``
   * - R8
     - Both resets released together from power-on: the core reads a snapshot
       that was never written and starts a frame from unknown sizes.
     - serious
     - A committed-valid bit on the ring side; ``splat_in_ready`` stays low
       until the core holds a configuration.
     - ``sajama_fsc_tb +test=resets``. In part by the four-state check
       (``make sim-four-state``), which passed on the RTL and the netlists
       of both levels in the release run's ``scan_and_reset`` step
       (``runs/11_release.rst``). It holds ``splat_in_ready`` and the other
       control outputs known after reset, not low. It releases ``rst_n``
       about 70 ns before ``ring_rst_n``, not both together.
   * - R9
     - A core reset in mid-pass leaves retired and partly blended entries,
       and a synchronous reset cannot reach flops behind a closed clock gate.
     - serious
     - Every gate's enable includes the reset, valid bits sit outside the
       gates, and a tile reset writes the clear value into every entry.
     - ``blend_tile_tb +test=reset_pass``
   * - R10
     - A tile sized at 62% of the scanned netlist ends at 67% to 77% routed.
     - serious
     - 62% is the routed figure; the outline comes from a trial layout of
       the full-size tile.
     - ``make check-utilization``, 62.08% routed in the release run
       (``runs/11_release.rst``), against 55.3% placed in the trial
       (``runs/02_tile_trial_placement.rst``)
   * - R11
     - Twelve 3 mW SRAMs in about 160 x 84 um load the top's grid at about
       2.7 W/mm2; the top's first share of the drop was too small.
     - serious
     - The split is 0.5% in the tile and 2.5% at the top, with M5 straps over
       the SRAMs' supply pins.
     - sign-off ``ir`` of the top, 2.33% on VDD and 1.32% on VSS, and
       ``make check-ir``, 2.73% and 1.75% with the tile's drop, in the
       release run (``runs/11_release.rst``). Both rest on the assumed
       3 mW for each SRAM, so they are estimates.
   * - M1
     - With ``ring_clk`` at 5 ns in scan shift, a 5 ns outside budget leaves
       nothing.
     - minor
     - Ring budgets apply in ``func`` only; every port has 1.5 ns in
       ``scan_shift``.
     - sign-off ``slack`` of the top, which times ``scan_shift`` as well
       as ``func`` at each corner and passed all 36 items in the release
       run (``runs/11_release.rst``), and the routed gate
       (``make check-routed``), which times setup and hold in
       ``scan_shift`` at SS and FF and passed there. The record gives no
       slack figure for ``scan_shift`` on its own.
   * - M2
     - Six lanes would take 6 cycles per full-bin splat, not 5.33.
     - minor
     - The packer fills a splat's free lanes in its last cycle with the next
       splat's entries.
     - ``LANES`` stays 4; a unit test of the RTL at 2, 3, 5 and 6 lanes, not
       the tile bench, gave 16, 10.65, 6.4 and 5.30 cycles
   * - M3
     - Splat centres past the right or bottom edge cannot be sent at
       W = 2048 with coordinates from the corner.
     - minor
     - Coordinates are given from the screen centre.
     - ``sajama_fsc_tb +test=edges``
   * - M4
     - Packets in the first ring cycles after the ring reset are dropped
       without notice.
     - minor
     - The end of each reset is the edge on which its synchronized copy
       deasserts.
     - ``sajama_fsc_tb +test=resets``
   * - M5
     - The background colour had no path into the tile.
     - minor
     - It travels in the pass-start word.
     - ``blend_tile_tb +test=resolve``
   * - M6
     - Retirement below 1/4096 seldom fires with round-to-nearest-even.
     - minor
     - None to the function; stated in the specification.
     - the model's start-up check in every tile bench run (T stops at 4 from the 63rd splat)
   * - M7
     - Quarter-rate point samples make small moving splats flicker.
     - minor
     - None; the statement of work defines the Gaussian per accumulator.
       Listed as a known limit.
     - none
   * - M8
     - Pixels leave in block order, because the tile buffer holds 128 bins
       and a full-rate block row up to 1,024.
     - minor
     - Stated in the integration notes.
     - none
   * - M9
     - A stream of short passes runs below one full-bin splat every 8 cycles.
     - minor
     - The throughput figure is measured within a pass and the pass-end cost
       is reported beside it.
     - ``blend_tile_tb +test=workload``
   * - S1
     - A short last pass followed by 512 culled blocks: the feeder queues
       every culled block's rate, a queue sized for the 16-pass lag fills,
       and the filter waits for a bin of a pass that has not started.
     - serious
     - A run of culled blocks is one queue entry with a count; one pass adds
       at most 17 entries, and the queue holds 64.
     - ``sajama_fsc_tb +test=edges``
   * - S2
     - Two one-entry splats on entry 5 packed into one cycle both read
       ``T = 4095``; one blend is lost.
     - serious
     - A cycle's packing ends at the first entry already issued in that
       cycle.
     - ``blend_tile_tb +test=forward``
   * - S3
     - Two gaze commits during one frame push out the configuration that the
       next frame was sorted with, and the whole frame goes wrong.
     - serious
     - The core takes at most one new configuration per frame start and
       numbers it; later commits wait on the ring side, newest winning.
     - ``sajama_fsc_tb +test=config``
   * - S4
     - After a core reset in mid-frame the rest of the frame has no defined
       outcome, and a false frame can reach the display.
     - serious
     - After a core reset the feeder drops every word up to the next frame
       start, with no pixels and no error.
     - ``sajama_fsc_tb +test=resets``

Findings at closure
-------------------

Closing the layout raised eight more cases, found by sign-off reports, the
project's checks and the mutant runs. Each is fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Back-to-back five-entry splats: the packing rule as written gave
       1.25 cycles a splat, the RTL 1.5, and the latency from the feed
       FIFO to the first issue was unstated.
     - minor
     - The specification states the rule that the RTL implements and the
       latencies (Packing, Latency). Only the full-bin rate is a target.
     - ``blend_tile_tb +test=cycles``
   * - C2
     - The filter's nine-entry FIFO indexed past its last slot in the
       proof's view, so the RTL gave x and the top's equivalence had to
       treat x as free.
     - minor
     - A FIFO whose depth is not a power of two reads through a mux with no
       slot past its end. The top is proved with x held strict.
     - ``make equiv``
   * - C3
     - From a random start the tiles' queue assertions judged the start
       state before their reset had been seen, and every top gate
       simulation stopped at time 0.
     - minor
     - Every assertion on state waits until its reset has been sampled
       once, by a simulation-only bit. The bench's pixel monitor takes no
       beat before the power-on reset has acted.
     - sign-off ``gatesim``, ``make sim-queue-check-fault``
   * - C4
     - Stitching the scan chains again by clock leaf moved a buffer of an
       old chain tail on which timing repair had hung pix_out_valid.
     - serious
     - Only the input of the scan port's own buffer is moved, and the
       stitch stops if the port has other loads.
     - sign-off ``gatesim``, ``make equiv``
   * - C5
     - Flat timing counted the port budgets from a mean clock arrival that
       took in the tiles' registers, 12 ps later than the top's own.
     - minor
     - The flat check takes the reference pin of the top's own sign-off.
     - ``make check-flat``, ``flat_reference_fault.sdc``
   * - C6
     - The ECO stage timed hold with scan_en free, which read a full
       adder's arc 16 ps slower and hid a 3.4 ps hold path at FF.
     - minor
     - The ECO stage times the functional mode as sign-off does.
     - ``runs/08_top_hold_buffers.rst``
   * - C7
     - Placing each reset synchronizer's first stage at its pin let setup
       repair at the clock-tree stage take out the port buffer of
       ``rst_n``, so the port met logic directly.
     - minor
     - The port buffers of ``rst_n`` and ``ring_rst_n`` are kept through
       timing repair.
     - sign-off ``electrical``
   * - C8
     - The top's Liberty gave the setup of ``pix_out_ready`` 3.2 ps early at
       SS, because the view writer leaves out a path through a full adder's
       carry-to-sum arc; most other setup arcs were up to 1.8 ps early.
     - minor
     - Every setup arc of the written view is raised to the routed
       netlist's figure at 20 ps slews where that is later, and the check
       covers every port arc at two pairs of slews.
     - ``make check-views``
   * - K1
     - The farthest clock sinks lie 740 to 885 um of wire from the west pin.
       Six or more trunk stages of 44 to 65 ps at SS and the distribution
       below them give about 480 to 535 ps, so the top's aim of 380 ps at
       SS cannot be met by a tree balanced to them.
     - serious
     - Open. The aim stays as asked, and the top of release 1.1 reads
       464.1 ps at SS on sign-off parasitics (450.9 ps on the flow's
       extraction). Moving the clock pin to the notch's west edge would
       halve the distance but changes the interface.
     - ``runs/12_clock_recovery.rst``
   * - K2
     - The tiles' registers sit a tap, a branch and the tile's insertion
       behind the pin: about 106 + 131 + 232 = 469 ps at SS with a balanced
       branch, above any mean of 380 ps.
     - serious
     - The balanced branch was replaced by a buffer per tile column on the
       tree net beside it. The floor (tap, column buffer and tile
       insertion) sets the top's mean; the tile's insertion fell to
       221.2 ps in its view.
     - flow's clock report, ``runs/12_clock_recovery.rst``
   * - K3
     - Balance is set at SS, but delay cells shrink to about 0.53 at FF and
       wire does not, so padded registers near the pin fall early at FF,
       possibly past the 30 ps port-register rule.
     - serious
     - The columns are padded to the registers' mean of the finished tree.
       On sign-off parasitics the tiles' registers come 7.5 ps after the
       top's mean at SS and 2.9 ps before it at FF, and sign-off
       ``clocks`` passes at every corner.
     - sign-off ``clocks``, release run of ``636b34b``
   * - K4
     - Tile and spine registers part at a tap about 80 ps after the pin, and
       5% OCV on the rest costs about 30 ps of hold at FF on each of 1,312
       port bits; with K3's skew, 2 to 4 buffers a bit.
     - serious
     - Each column's tiles hang on the tree net beside the column, so the
       spine registers near them share more of the trunk. The hold census
       of release 1.1 reads 231 buffers on tile outputs and 385 in the
       spine.
     - hold census, ``runs/12_clock_recovery.rst``
   * - K5
     - The plan does not say what clock the port budgets count from; counted
       from the pin, the pixel and tile outputs fail by 70 to 250 ps.
     - serious
     - The constraints count every port delay from the mean arrival of the
       level's own registers (integration notes, Port budgets), and the
       views carry the insertion. The plan now points there.
     - sign-off ``sdc`` and ``slack``
   * - K6
     - An SRAM clocked 20 ps early at SS is only about 12 ps early at FF, so
       its inputs still need hold buffers, and write setup keeps about 13 ps.
     - minor
     - SRAM figures stay estimates from a single typical view. The routed
       top of release 1.1 reads the SRAMs 30.1 ps early at SS and 13.1 ps
       at FF on sign-off parasitics, with 223 hold buffers on SRAM inputs
       against 566.
     - hold census
   * - K7
     - With propagated clocks the one-period bound on core-to-ring crossings
       loses the insertion difference of the two clocks.
     - question
     - The crossings are bounded with ``set_max_delay -ignore_clock_latency``
       and the clocks are asynchronous in every mode.
     - sign-off ``constrained`` and ``crossings``
   * - K8
     - A leaf of 64 registers across 60 um can reach 54 ps of slew at SS,
       over the tile's own 50 ps aim.
     - minor
     - The sign-off limit is 60 ps at TT; the builder reports 50.7 ps at SS
       on the tile, and sign-off ``clocks`` passes on both levels.
     - sign-off ``clocks``, release run of ``636b34b``
   * - K9
     - Nothing says when the top's tile columns must be rebuilt after the
       tile's insertion changes.
     - minor
     - The top's clock stage depends on the tile's views and is rebuilt
       whenever they change.
     - make rule of the clock stage
   * - K10
     - Clock OCV of about 43 ps at SS is not counted in the setup budgets.
     - minor
     - The budgets are timed with the 5% derates by sign-off.
     - sign-off ``slack``
   * - K11
     - Scan hops between distant top leaves need 4 to 6 hold buffers each,
       and the top's chains are longer than the tiles'.
     - minor
     - Chains are stitched again by leaf after the tree; the census reads
       414 buffers on scan shift in release 1.1, against 881 in release 1.0.
     - hold census
   * - H1
     - A shift hop between two leaves whose clock paths part a few stages
       below the root loses the common-path credit on both branches, about
       10 ps at FF (reviewer's estimate), and may miss hold by some 25 ps. A
       leaf of up to 60 um is split over two or three chains, so there are
       more such hops than one per leaf.
     - serious
     - Hops between leaves are repaired on extracted wires like any other
       endpoint, and the hold census counts the buffers on shift paths. The
       plan counts a hop between leaves for every leaf segment of a chain. A
       lockup latch is not used, since every hop stays inside one clock.
     - hold census, ``runs/14_hold_recovery.rst``
   * - H2
     - The plan did not name the flop at a tile chain's head, nor say how
       the top times the hops into and out of a tile once other flops sit at
       the chain's ends.
     - serious
     - The walk starts at the chain's old first flop, so the head keeps its
       flop, and the last flop changes. The tile's views are written per
       corner from the final tile, and the top's sign-off times the scan
       ports through them. Flat timing in the scan-shift mode times every
       hop across a tile boundary through the netlists.
     - flat hold measurement in both modes, ``runs/14_hold_recovery.rst``
   * - H3
     - The loss of hold that flat timing takes from a tile-internal path was
       not tied to common-path pessimism removal or to one extraction, and
       could be read as tens of ps.
     - moderate
     - The tile alone and the flat top are timed in one tool from sign-off's
       netlists, parasitics and constraints, with pessimism removal, at FF in
       both modes. Over every endpoint the loss was 3.2 ps in release 1.1,
       which the tile's target takes, and 5.0 ps in 1.2, each on one path
       with 88.8 and 67.3 ps of slack. Under 25 ps in either scope, the
       window of the stage errors, it was 0.0 ps in both, so the re-measure
       did not raise the tile's margin.
     - ``flow/common/flat_hold_endpoints.tcl``, ``runs/14_hold_recovery.rst``
   * - H4
     - A later repair moves an endpoint's slack, so the error of an earlier
       stage's view read against the final layout mixes in the later repair.
     - serious
     - The measurement also reports the error on the endpoints that no later
       stage's repair moved by more than 0.5 ps, and the rule uses those.
     - ``flow/hold_margins.py``
   * - H5
     - An endpoint above the 25 ps window in the stage's view but under it at
       sign-off is left out, though it sets the error.
     - moderate
     - Endpoints under the window in either view are measured.
     - ``flow/hold_margins.py``
   * - H6
     - The largest error is one endpoint, measured at FF only, on one layout.
     - moderate
     - The errors are measured at SS too, and again on the 1.2 layouts, once,
       with what remains recorded.
     - ``runs/14_hold_recovery.rst``
   * - H7
     - The outline section froze the tile's die at RTL freeze, while this
       plan derives it again. The strips that shorter tiles leave at the
       die's north and south edges lie far from the spine.
     - moderate
     - The outline section gives both outlines and the reason for the
       change. The strips are counted in the top's placement record.
     - ``make check-utilization``, ``make check-channels``
   * - H8
     - One tile at +15.9 ps at SS was not marked against the 15 ps aim, the
       top's width was said to be four tile pitches and the notch (three
       pitches and a tile width are meant), and the plan did not say when
       the reorder runs against the tree stage's repair.
     - minor
     - The text is corrected. The reorder runs right after the tree is
       built, before any repair of the stage.
     - this plan
   * - E1
     - The patched design's bench fails at frame 0, block 0, line 15, beat 15:
       the reference model still builds bit 63 as zero, and the bench
       compares all 64 bits, so bench, gate simulation, coverage, mutants and
       the power workload of the ECO's configuration fail.
     - serious
     - A model patch sets bit 63 on each block's last beat, and a bench patch
       adds directed tests, both in ``eco/`` and applied to the copy with
       the RTL patch. The locked model and bench stay as they are.
     - ECO sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``;
       ``bench +test=block_last`` on the patched copy
   * - E2
     - Neither the release run nor CI built the ECO or judged it, and the own
       checks and views still read release 1.2's top, so flat timing, the
       shift check at the new lengths and the new Liberty arc were not
       measured.
     - serious
     - The release run builds the ECO, checks its start, signs it off and
       runs every own check and the views on the ECO'd top. CI applies the
       patches, runs the ECO's bench and the ECO stage on the routed top.
     - ``make release``, ``make ci``, ``make eco-checks``
   * - E3
     - The top's ECO procedure frees resized cells for legalization, so a
       start cell that repair resized could move, against the frozen
       placement and the goal of no moved cell.
     - moderate
     - The ECO's repair stage holds every start cell (don't touch), so that
       only the change's cells can be resized or moved.
     - ``flow/sajama_fsc_eco/repair.tcl``; a repair forced with a 16 ps
       margin (``runs/16_block_last_eco.rst``); ECO sign-off ``frozen``
   * - E4
     - The stitch took the successor of the nearest flop of the leaf without
       checking that the successor is on the same leaf, while the hold of
       the new hop rests on it.
     - minor
     - A candidate whose successor is on another leaf is passed over.
     - the change stage's scan lines, the shift check of the ECO'd top
   * - E5
     - The plan counted 85 nets where the stage routes 86, and the allowance
       for neighbouring nets was stated without a reason.
     - minor
     - The count comes from the stage (48 new nets, 38 frozen ones), and the
       allowance is about one neighbour for each changed net.
     - ECO sign-off ``frozen`` and ``goals``
   * - E6
     - "High on every 256th beat of a block" reads as a period inside a
       block.
     - minor
     - The specification says the last (256th) beat of every block.
     - this plan
   * - P1
     - Between placement and the routed tile, 274 of 300 spare cells moved more
       than 5 um (up to 36.5 um), and each cluster split into its tie-high and
       tie-low groups (c06: 44.7 um apart). 246 registers then had some spare
       function beyond 35 um, while the reach was measured at the creation
       sites.
     - serious
     - The spares are held in place (FIRM) once legalized. The check measures
       the routed database and holds every cell of a cluster within 10 um of
       its centre.
     - ``make check-spares`` (spread at most 4.6 um in the tile and 6.7 um at
       the top), ``make check-spares-spread-fault``
   * - P2
     - The top's ``u_core_reset.stage1`` is moved to ``rst_n`` after the spares
       were made, 235 um from the nearest cluster.
     - moderate
     - The spares are made after the reset synchronizers' first stages have
       moved, so a cluster stands at ``rst_n``.
     - ``make check-spares`` on the routed top
   * - P3
     - Turning a 16-bit less-than of the ring map into a less-or-equal takes
       16 XOR gates and a reduction tree, and the clusters within two reaches
       of the feeder held 12 XOR gates. The ring map's comparisons are 25 bits
       wide.
     - serious
     - Top clusters carry four XOR gates, 24 within two reaches of the
       feeder. The plan states that the 25-bit comparisons need the
       comparator's least significant stage changed instead.
     - this plan (Limits); the cluster count near the feeder in
       ``runs/18_spare_cells.rst``
   * - P4
     - A changed entry of a lane's exp table: the table is merged into the
       lane's multiply cone, so its outputs are no nets, and a change with
       gates up to 70 um away adds 80 to 120 ps to the E4 to E5 paths.
     - moderate
     - The plan states the limit: such a change fits only where those paths
       have the slack, otherwise it needs a new base. No trial change was run.
     - this plan (Limits)
   * - P5
     - 95% of the tile's registers and 93% of the top's ``clk`` registers are
       behind clock gates, and spare flops are not. A spare flop standing in
       for a gated register needs a hold mux, which leaves a top cluster too
       few gates for a pixel-output flag of two flops and ten gates.
     - moderate
     - The plan counts the hold mux (NAND2 and OAI21 from QN) and the enable's
       wire; the flag term takes the pixel-output cluster and its neighbour.
     - this plan (Using a spare flop), the integration notes
   * - P6
     - In the tile, ``clknet_leaf_29_clk`` clocks four spare flops and no
       other register, so a spare flop that must be scanned has no neighbour
       on its own leaf, and a chain edit in the tile changes a chain of every
       tile at the top.
     - moderate
     - A scanned spare flop is stitched between flops of a nearby leaf, and
       the plan states the change to the top's chains. The spares stay off
       the chains, so that every spare input is tied.
     - this plan (Using a spare flop)
   * - P7
     - At the top, only 4 spare flops were on ``ring_clk``; 70 of its 424
       registers (``u_config_sync.snapshot``) lay up to 102 um from one, and
       21 ``clk`` registers up to 58 um from a ``clk`` spare flop.
     - serious
     - A cluster's second flop takes the other clock where its registers lie
       within reach too. The check holds every register within reach of a
       spare flop on its own clock.
     - ``make check-spares`` (``spare_flop_reach``)
