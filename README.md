# Sajama-FSC

Sajama-FSC is the foveated splat compositor for one eye of a headset display
SoC. It takes depth-sorted Gaussian splats from the sort unit, blends them
front to back in eight blend tiles of four lanes each, keeps the resolved bins
in eight tile-buffer SRAMs, and upsamples the coarse rings around the gaze
point into full-resolution pixels, two a cycle, for the display-link
controller. It is built on ASAP7 at 1.35 GHz in two hardened levels: the tile
`blend_tile`, placed eight times, and the L-shaped top `sajama_fsc` with
twelve 256 x 64 SRAMs.

![Routed top](runs/sajama_fsc_small.png)

Release 1.3 gives bit 63 of the pixel beat a meaning: it marks the last beat
of every block. The change is a functional ECO on release 1.2's routed top
(`runs/16_block_last_eco.rst`), and the hand-off top is the ECO'd one.

## Targets and results

The figures come from the release run of commit `9e66eae`, release 1.3
(`runs/17_release_1_3.rst`), unless a row names another run. The tile's are
release 1.2's, since the tile did not change.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 740.7 ps | tile setup +7.1 ps, top +36.9 ps | sign-off `slack` |
| Hold at every corner | 8 ps uncertainty | tile +12.8 ps (FF), top +9.5 ps (FF) | sign-off `slack` |
| Flat timing across both levels | met at SS and FF | setup +6.3 / +192.5 ps, hold +28.2 / +9.2 ps (SS / FF) | `make eco-checks` |
| Throughput per tile | at most 8 cycles per full-bin splat | 8.00 (tile and top benches) | bench `+test=workload` |
| Output rate | at least 2 pixels a cycle | 2.00 (top bench) | bench `+test=workload` |
| Tile cells | 68,000 (34,000 estimated) | 57,492 synthesized at 4 lanes; 64,459 placed with the clock tree, repair and 2,206 hold buffers | sign-off `size`, `placement` |
| Top's own cells | 60,000 (30,000 estimated) | 27,976 synthesized from the patched RTL; 37,329 placed with the clock trees, repair and 1,869 hold buffers | sign-off `size` |
| Tile outline | at most 15,630 um2 | 114.156 x 133.110 um, 15,195 um2 | sign-off `goals` |
| Top outline | at most 224,000 um2 (box) | L shape in a 720.144 x 311.040 um box, 223,994 um2 (die 186,656 um2) | sign-off `goals` |
| Tile utilization | 62% routed | 62.60% | `make check-utilization` |
| Channels between tiles | at most 12 um | 6.372 um | `make eco-checks` |
| SLVT share | at most 32% of each level's cells | tile 19.0%, top 7.4% | `make check-slvt-tile eco-checks` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.39%, top 2.33%, 2.72% in all (estimates: 3 mW assumed per SRAM) | sign-off `ir`, `make eco-checks` |
| Coverage | 90% of lines and branches | tile 100% / 99.3%, top 99.6% / 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30, 19/20; top 29/30, 19/20 | sign-off `mutants` |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | held by sign-off `routing` | sign-off |

### The block-last ECO, release 1.3

The ECO's own targets are goals on sign-off's frozen figures, set from the
plan's count of the change (the physical plan, Functional ECO of release
1.3). Figures from the release run of `9e66eae` (`runs/17_release_1_3.rst`).

| Figure | Release 1.2, `754f40f` | Release 1.3, `9e66eae` | Aim |
|---|---|---|---|
| Cells added, removed, resized, moved | | 49, 1, 0, 0 | at most 69, 1, 20, 0: met |
| Nets rerouted | | 96 | at most 195: met |
| Top, setup at SS / hold at FF (sign-off) | +36.9 / +9.5 ps | +36.9 / +9.5 ps | positive / at least +5 ps: met |
| Flat, setup at SS / hold at FF | +6.3 / +9.2 ps | +6.3 / +9.2 ps | positive / at least +5 ps: met |
| `pix_out_data[63]` setup at SS, 330 ps budget | tied low | +213.9 ps | positive: met |
| Top, hold buffers | 1,869 | 1,869 | only the ECO's own: met |
| Top, SLVT share | 7.39% of 37,281 | 7.39% of 37,329 | only the ECO's own: met |
| Top, total power with tiles and SRAMs | 288.037 mW | 288.047 mW | only the ECO's own: met |
| Scan chain 34 | 3,326 flops | 3,336 flops | |

### Hold and power, release 1.1 and 1.2

Release 1.2 stitches the tile's scan chains by clock leaf, sets every hold
margin from a measurement of what it has to cover, and derives the tile's
outline again at 62% (the physical plan, Scan chains and hold margins).
Hold buffers come from the census of each release's layouts, the rest from
sign-off (`runs/14_hold_recovery.rst` has the whole table, the measurements
and the attempts).

| Figure | Release 1.1, `636b34b` | Release 1.2, `754f40f` | Aim of 1.2 |
|---|---|---|---|
| Tile, hold buffers on scan shift | 4,357 | 425 | at most 800: met |
| Tile, hold buffers in all | 6,108 | 2,206 | at most 2,500: met |
| Top, hold buffers | 2,606 | 1,869 | at most 1,500: **missed** |
| Tile, hold at FF (sign-off) | +12.4 ps | +12.8 ps | at least +5 ps: met |
| Top, hold at FF (sign-off) | +7.7 ps | +9.5 ps | at least +5 ps: met |
| Flat, hold at FF | +7.7 ps | +9.2 ps | at least +5 ps: met |
| Tile, clock and total power | 4.294 and 24.937 mW | 4.480 and 24.909 mW | total down: met |
| Top, clock power (own trees) | 3.526 mW | 3.431 mW | |
| Top, total power with tiles and SRAMs | 288.362 mW | 288.037 mW | down: met |
| Cells placed, tile / top | 67,045 / 37,776 | 64,459 / 37,281 | down: met |
| SLVT share, tile / top | 22.0% / 8.7% | 19.0% / 7.4% | not up: met |
| Tile outline | 114.156 x 136.890 um | 114.156 x 133.110 um | 61% to 63% routed: 62.60% |
| Top, `clk` register insertion at SS | 464.1 ps | 423.0 ps | |

## Status and release 1.3

Both levels are **signed off**, and release 1.3 is commit `9e66eae`. `make
release` (the whole of `make signoff` under the release bars, where nothing
may be open) was run on a clean checkout of that commit, with the locked
copies beside it, and passed all eleven steps in 109 minutes
(`runs/17_release_1_3.rst`). It rebuilt both levels, checked that the top's
and the tile's final DEFs are release 1.2's byte for byte, applied the ECO,
and signed off the tile and the ECO'd top:

| Level | Verdict under `--release` |
|---|---|
| `blend_tile` | **SIGNOFF PASS** (28 checks passed, `lock` and `record` included) |
| `sajama_fsc_eco`, the ECO'd top | **SIGNOFF PASS** (32 checks passed, `lock`, `frozen`, `equiv`, `faults` and `record` included) |

Release 1.2's top is not signed off again in that run: its rebuilt DEF is
checked equal to the one that release 1.2's run signed off. Every own check
of the run passed, on the tile and on the ECO'd top, as did the build and the
checks of the hand-off views.

The previous releases stay buildable from their own commits: 1.2 is
`754f40f` (`runs/15_release_1_2.rst`), 1.1 is `636b34b`
(`runs/13_release_1_1.rst`) and 1.0 is `d6a44ad` (`runs/11_release.rst`).
This checkout still builds release 1.2's databases: its RTL, benches, model,
constraints and layout scripts are release 1.2's, and the change lives in
`eco/` as patches that make applies to a copy under `build/eco/`, in the ECO
stages of `flow/sajama_fsc_eco/`, and in its own sign-off configuration,
`signoff/sajama_fsc_eco.toml`, which includes the top's locked limits.

The RTL was frozen at commit `658514d`. Since then it changed twice, each
for a finding of `doc/design_review.rst`: the state assertions wait for their
reset (simulation only, the netlists are byte for byte the same, C3), and the
FIFO reads no slot past its end (C2).

A release contains the RTL, the testbenches and the reference model, the
constraints of both modes, the layout flow of both levels with its ECO stage,
the block-last ECO with its patches, and the hand-off views that `make views`
builds into `build/views/` (the tile's and the ECO'd top's): GDS,
LEF, netlists with and without supply pins, SPEF, SDC, and Liberty of the
tile at SS, TT and FF and of the top at SS and FF, with a manifest. The
integration notes (`doc/integration.rst`) tell a chip integrator how to use
them. Its known limits are the open items below.

## Closed and open

Closed in release 1.3:

- Bit 63 of the pixel beat marks the last beat of every block (the
  specification, Pixel stream), by a functional ECO on release 1.2's routed
  top: 10 flops and 39 logic cells copied by query from the resynthesized
  patched netlist, one tie cell removed, no start cell moved, the new flops
  on their clock leaves and in chain 34 by the reorder's rule, and no repair
  needed. The patched benches check bit 63 of every beat and a directed
  `+test=block_last`; a planted mutant of the new logic is a fault case.
- The ECO's plan was reviewed given only the statement of work, the change
  and the plan; its findings E1 to E6 are in `doc/design_review.rst` with
  their covering runs.

Closed in release 1.2:

- The tile's chains are stitched again by clock leaf once its tree stands,
  with the top's procedure, which now follows inverter pairs on the shift
  nets, walks to the nearest flop of the same leaf and keeps placement's
  shift branches; the scan-shift checks and equivalence hold on the new
  order. The tile's shift-path hold buffers fell from 4,357 to 425.
- Every hold margin comes from measuring each stage's timing against
  sign-off's on the final layout (`make tile-hold-margins top-hold-margins`,
  `runs/14_hold_recovery.rst`): the tree and global-route stages repair setup
  alone, and hold is repaired on extracted wires to 11.5 ps at the tile and
  14 ps at the top. The measurement is seen to stop on a damaged input
  (`make hold-margins-fault`, in CI).
- The tile's outline is 114.156 x 133.110 um at 62.6% routed, with its pins
  at their former places, and the tiles stand on the top's frozen spine.
- The design review's K11 names release 1.0's 881 shift buffers, and the
  chain and margin plan's review findings H1 to H8 are listed with their
  covering runs.

Closed in release 1.1:

- The clock trees of both levels are rebuilt. The tile's gates are sized to
  ICGx8DC and its buffers start at BUFx6f; the top's register tree is built
  without the tiles, whose clock pins hang on it by column, padded to the
  registers' mean of the finished tree, and the SRAMs are clocked ahead of
  the registers. Sign-off `clocks` passes at both levels, with the tiles'
  registers within 8 ps of the top's at SS and FF (review finding K3).
- The tile's Liberty views are padded and checked at every port arc against
  the tile's routed netlist at SS, TT and FF (`make check-views`); the check
  fails any setup arc still early at the padding point, and its fault case
  fails on a damaged copy.
- The design review's R8, R10, R11 and M1 name the runs that cover them, and
  the clock plan's review findings K1 to K11 are listed with their covering
  runs.

Closed in release 1.0 and kept:

- The top's gate simulation passes from three random starts and from all
  ones on both netlists. Every assertion on state waits until its own reset
  has been sampled, and the top bench takes no pixel beat before the power-on
  reset has acted (`doc/design_review.rst`, findings C3 and C4).
- Flat timing counts the port budgets from the top sign-off's own reference
  pins and meets setup and hold at SS and FF (finding C5).
- The top is proved equal to its RTL with x held strict, and the tiles' scan
  outputs `scan_out[31:0]` are compared at the top. The filter's FIFO reads
  no slot past its end (finding C2).
- The scan chains of the top are stitched again by clock leaf once the tree
  stands (`runs/08_top_hold_buffers.rst`).
- An ECO stage repairs each level on extracted wires at SS and FF before
  the final database, and checks and reports its result.
- The top's power sources are a generated file that the grid stage holds the
  layout to (`signoff/sajama_fsc.power.toml`).
- The packing rule and the tile's latency are settled in the specification
  and timed by the tile bench's `cycles` run (finding C1). Mutant survivors
  are down to tile 97 and top 18 and 91 (`runs/09_mutant_survivors.rst`).
- The reset synchronizers' first stages stand at their pins, and the port
  buffers of both reset inputs are kept through timing repair (finding C7).
- The top's Liberty is timed at every port against the routed netlist, and
  its setup arcs are raised where the view writer gave them early (finding
  C8).

Open items:

- Release 1.2's top sits at exactly 14.0 ps of hold at FF by the flow's
  extraction, the ECO's repair margin, so a drift below it would start a
  repair of the whole top (a margin of 16 ps added 7,843 buffers on a copy,
  `runs/16_block_last_eco.rst`). The frozen goals would fail such a run.
- No mutant of sign-off's draw falls in the block-last logic; the planted one
  stands in. The top bench has 12 runs, sign-off's most.

- Aims that release 1.2 missed (`runs/14_hold_recovery.rst`):
  - the top has 1,869 hold buffers against at most 1,500 (from 2,606). The
    14 ps margin that covers the flow's largest measured error sends 1,427
    endpoints that met hold to repair. The count moves by a factor of two
    with the tree that the builder gives, which changes with every change of
    the tile's views; three attempts and two other trees gave 1,556 to 4,214.
  - the re-measure on the 1.2 top found an error of 9.5 ps on extracted
    wires, 0.5 ps over what its margin covers; the plan raises a margin once,
    and the top's sign-off hold is +9.5 ps.
- Aims of release 1.1 that stay missed (`runs/12_clock_recovery.rst`): the
  top's mean register insertion at SS is 423.0 ps against at most 380, and
  the tile's clock power is 4.480 mW, above release 1.0's 4.208 mW. Single
  tiles' registers lie up to 24.4 ps after the top's mean at SS (the mean is
  +8.1 ps), against the plan's 15 ps; the 30 ps sign-off limit holds.
- The tile's setup at SS fell from +19.0 to +7.1 ps and the flat setup from
  +20.2 to +6.3 ps, since the tree stage no longer pads hold and SLVT cells
  go back to LVT down to 21%.
- Tile mutant 97 (`tile_control`'s packer) survives and is not proved
  equivalent: `make mutant-proofs` ends on it with no answer (exit 2), a
  listed miss. The checker's last counterexample needed a reset shorter than
  the specification's 4 cycles, which the feed guard now stretches, and no
  allowed feed is known on which the mutant's outputs differ. Ten of the
  twelve tile runs give identical credit and drain logs on both designs.
- Top mutants 18 and 91 change only what the specification leaves free
  (`pix_out_data` while invalid, and a status lag bounded only from above);
  `runs/09_mutant_survivors.rst` gives the reasons.
- SRAM power (3 mW each) and SRAM timing (typical views only) are estimates,
  so the top's IR drop and the paths through the SRAMs are estimates too.
  The sign-off DRC runs on sampled windows. The kit has one RC set, so the
  slow and fast SPEF are one extraction.
- The top's Liberty is padded only at 20 ps slews. At 40 ps clock and 80 ps
  data slews its arcs are within 1.08 ps of the netlist's.

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), the open tools (OpenROAD, KLayout, Verilator)
and the `signoff` command, which is the project's sign-off, with the ASAP7
platform in `$FLOW_HOME`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: both benches with coverage and mutants, both levels from clean through detailed routing, the ECO stage and GDS, the block-last ECO's bench and its stage on the routed top with the ECO'd top's routed check, proof and scan shift, early sign-off on both placed levels, the floorplan and scan rule checks with their fault case, the routed-layout gate at both levels, equivalence of both last netlists to the RTL, and the scan shift and four-state reset simulations, and the hold measurement's fault case |
| `make signoff` | rebuilds both levels from clean to GDS, checks the ECO's start, applies the ECO, builds and checks the hand-off views, runs the whole sign-off of the tile and then of the ECO'd top, and the project's own checks |
| `make release` | `make signoff` under the release bars |
| `make tile-final tile-views` | the tile to GDS, and its abstract and Liberty views at SS, TT and FF |
| `make top-final` | the top to GDS on the tile's views |
| `make views` | every hand-off view of the tile and the ECO'd top into `build/views/`, with `manifest.txt` |
| `make eco-source`, `make eco-final` | the patched copy of the design under `build/eco/`; the ECO on release 1.2's routed top, to GDS in `build/flow/sajama_fsc_eco/` |
| `make eco-start-check`, `make eco-equiv`, `make eco-checks`, `make eco-pictures` | the ECO's start against release 1.2's DEF sums; the ECO'd netlist proved equal to the patched RTL; every own check on the ECO'd top; its pictures in `runs/` |
| `make check-routed`, `make equiv`, `make sim-checks`, `make check-phys`, `make check-views` | the project's own checks (below) |
| `make check-routed-faults`, `make check-eco-faults`, `make sim-faults`, `make check-phys-faults`, `make check-views-faults`, `make check-power-sources-fault`, `make mutant-proofs-fault`, `make clock-census-fault` | each own check failing on its fault case in `tests/cases/` |
| `make top-hold-census`, `make top-power-sources` | the top's hold buffers by interface; the generated power sources |
| `make tile-clock-census`, `make top-clock-census`, `make tile-hold-census` | each level's clock insertion, tree, hold buffers and sign-off power from its final layout and sign-off (`runs/12_clock_recovery.rst`); the tile's hold buffers alone |
| `make tile-hold-margins`, `make top-hold-margins`, `make flat-hold-endpoints` | each repair stage's timing of hold against sign-off's on the final layout, and the tile's endpoints alone and in the flat top (`runs/14_hold_recovery.rst`); `make hold-margins-fault` shows the measurement stopping on a damaged file |
| `make pictures`, `make tile-picture`, `make top-picture` | the layout pictures in `runs/` |

`make ci`, called by `.ci/run` with an empty `HOME`, passed all 25 steps in
26.2 minutes on a clean clone of the release 1.3 commit `9e66eae`, run with no
environment but `PATH`, `FLOW_HOME` and `PYTHON_EXE`, while the release run
shared the machine; the layout and the sign-off runs go side by side at 8 and
7 threads. The steps added for the ECO are the patched copy, the ECO's bench
(`signoff run signoff/sajama_fsc_eco.toml --only lock,design,bench`), the
ECO's start check, the ECO stage on the routed top, and the routed check,
proof and scan shift of the ECO'd top. It passed all 18 steps it then had in
19.9 minutes on the release 1.2 commit `754f40f`.

## The project's own checks

| Check | What it holds | Result in the release run |
|---|---|---|
| Routed-layout gate (`checks/routed.tcl`) | constraints that match nothing, unconstrained endpoints, legal cells and macros, connected supplies, routed nets, router DRC, and slack at SS and FF unless `signoff/pending` lists it | pass at both levels and modes |
| Equivalence (`tools/equiv.mk`) | the last netlist of each level equals its RTL, `scan_en` at 0, x strict at both levels | pass at both levels, and both fault cases found |
| Scan shift (`checks/scan_shift/`) | a pattern through all 4 tile chains and all 36 top chains, checked at the far end | pass: tile chains of 1,864 and 1,865 flops; the ECO'd top's 36 chains, 70,067 flops, chain 34 at 3,336 |
| Four-state reset (`checks/four_state/`) | no control output unknown after reset, on RTL and netlists | pass on RTL and netlists at both levels |
| Physical (`checks/physical/`) | flat timing, SLVT share, tile utilization, channels, clock insertion and balance, IR split | all pass on the tile and the ECO'd top (`runs/17_release_1_3.rst`) |
| ECO checks (`flow/sajama_fsc_eco/checks.mk`) | every check above on the ECO'd top, the chains' lengths, `pix_out_data[63]`'s arc in the Liberty views, the ECO'd LEF equal to release 1.2's, and their fault cases | 20 of 20 steps pass |
| Views (`checks/views/`) | the top's LEF against its routed database, and every port arc of the Liberty of both levels against the level's routed netlist and SPEF, at two pairs of slews | pass: 309 pins; the ECO'd top's 2,288 arcs at SS and at FF (release 1.2's top: 2,280, the new ones those of `pix_out_data[63]`); tile 1,392 arcs at SS, TT and FF |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model, the SRAM and clock-gate cell models |
| `tb/` | the tile and top testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout stages and settings for each level, the views, CI and sign-off scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, the generated power sources and the open items (`pending`) |
| `runs/` | run records, sign-off figures and layout pictures |
| `tests/cases/` | inputs of the project's own check tests |
