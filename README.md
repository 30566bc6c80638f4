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

## Targets and results

The figures come from the release run of commit `d6a44ad`, release 1.0
(`runs/11_release.rst`), unless a row names another run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 740.7 ps | tile setup +14.5 ps, top +40.3 ps | sign-off `slack` |
| Hold at every corner | 8 ps uncertainty | tile +12.1 ps (FF), top +8.0 ps (FF) | sign-off `slack` |
| Flat timing across both levels | met at SS and FF | setup +14.6 ps (SS), +184.2 ps (FF); hold +23.3 ps (SS), +8.0 ps (FF); at least 26.3 ps across every tile boundary | `make check-flat` |
| Throughput per tile | at most 8 cycles per full-bin splat | 8.00 (tile and top benches) | bench `+test=workload` |
| Output rate | at least 2 pixels a cycle | 2.00 (top bench) | bench `+test=workload` |
| Tile cells | 68,000 (34,000 estimated) | 57,492 synthesized at 4 lanes; 67,456 placed with the clock tree and repair | sign-off `size`, `placement` |
| Top's own cells | 60,000 (30,000 estimated) | 27,965 synthesized; 41,191 placed with the clock trees, repair and 4,509 hold buffers | sign-off `size` |
| Tile outline | at most 15,630 um2 | 114.156 x 136.890 um, 15,627 um2 | sign-off `goals` |
| Top outline | at most 224,000 um2 (box) | L shape in a 720.144 x 311.040 um box, 223,994 um2 (die 186,656 um2) | sign-off `goals` |
| Tile utilization | 62% routed | 62.1% | `make check-utilization` |
| Channels between tiles | at most 12 um | 6.372 um | `make check-channels` |
| SLVT share | at most 32% of each level's cells | tile 28.7%, top 6.4% | `make check-slvt` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.43%, top 2.33% (VDD), 1.32% (VSS); with the tile's, 2.73% and 1.75% (estimates: 3 mW assumed per SRAM) | sign-off `ir`, `make check-ir` |
| Coverage | 90% of lines and branches | tile 100% / 99.3%, top 99.6% / 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30, 19/20; top 29/30, 19/20 | sign-off `mutants` |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | held by sign-off `routing` | sign-off |

## Status and release 1.0

Both levels are **signed off**, and release 1.0 is commit `d6a44ad`. `make
release` (the whole of `make signoff` under the release bars, where nothing
may be open) was run on a clean checkout of that commit and passed all nine
steps in 93 minutes (`runs/11_release.rst`):

| Level | Verdict under `--release` |
|---|---|
| `blend_tile` | **SIGNOFF PASS** (28 checks passed) |
| `sajama_fsc` | **SIGNOFF PASS** (30 checks passed) |

Every own check of that run passed, as did the build and the checks of the
hand-off views. Release 1.0 stays buildable from its own commit.

**Work in progress after release 1.0.** Commits `b864379` and `625f294`
rebuild the clock trees of both levels (the physical plan, Clocks), and later
commits pad and check the tile's Liberty views against its routed netlist.
These layouts have **not** been signed off, and release 1.1 has not been
built: the figures of the table above are still release 1.0's. On the flow's
own extraction (`runs/12_clock_recovery.rst`, layouts of `625f294`), the
tile's mean insertion at SS fell from about 230 to 206 ps and its clock
buffers from 685 to 453; the top's registers come at 454 ps at SS against
521, its hold buffers are 2,959 against 4,509 and its cells 38,211 against
41,191. The top misses the aims of 380 ps and 1,500 hold buffers, and its
SLVT share rose from 6.4% to 9.8%.

The RTL was frozen at commit `658514d`. Since then it changed twice, each
for a finding of `doc/design_review.rst`: the state assertions wait for their
reset (simulation only, the netlists are byte for byte the same, C3), and the
FIFO reads no slot past its end (C2).

Release 1.0 contains the RTL, the testbenches and the reference model, the
constraints of both modes, the layout flow of both levels with its ECO stage,
and the hand-off views that `make views` builds into `build/views/`: GDS,
LEF, netlists with and without supply pins, SPEF, SDC, and Liberty of the
tile at SS, TT and FF and of the top at SS and FF, with a manifest. The
integration notes (`doc/integration.rst`) tell a chip integrator how to use
them. Its known limits are the open items below.

## Closed and open

Closed in this release:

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
  stands, which took the top's hold buffers from 13,129 to about 4,000
  (`runs/08_top_hold_buffers.rst`).
- An ECO stage repairs each level on extracted wires at SS and FF before
  the final database, and checks and reports its result.
- The top's power sources are a generated file that the grid stage holds the
  layout to (`signoff/sajama_fsc.power.toml`).
- The packing rule and the tile's latency are settled in the specification
  and timed by the tile bench's `cycles` run (finding C1). Mutant survivors
  are down to tile 97 and top 18 and 91 (`runs/09_mutant_survivors.rst`).
- The hand-off views of both levels, with checks of the top's LEF and
  Liberty against its routed database.
- The reset synchronizers' first stages stand at their pins, which mended a
  -6.1 ps setup miss on `rst_n` seen by sign-off, and the port buffers of
  both reset inputs are kept through timing repair (finding C7).
- The top's Liberty is timed at every port against the routed netlist, and
  its setup arcs are raised where the view writer gave them early (300 arcs,
  at most 3.22 ps at SS, finding C8). The Liberty check covers all 2,280
  arcs of each corner at two pairs of slews.

Open items:

- Tile mutant 97 (`tile_control`'s packer) survives and is not proved
  equivalent: `make mutant-proofs` ends on it with no answer (exit 2), a
  listed miss. The checker's last counterexample needed a reset shorter than
  the specification's 4 cycles, which the feed guard now stretches, and no
  allowed feed is known on which the mutant's outputs differ. Ten of the
  twelve tile runs give identical credit and drain logs on both designs.
- Top mutants 18 and 91 change only what the specification leaves free
  (`pix_out_data` while invalid, and a status lag bounded only from above);
  `runs/09_mutant_survivors.rst` gives the reasons.
- The clock rework after release 1.0 is open: no sign-off, no clock or
  total power, no release run. Its tiles' registers come 19 ps before the
  top's at SS, and the review findings K1 to K4 (`doc/design_review.rst`)
  are open or partly met.
- SRAM power (3 mW each) and SRAM timing (typical views only) are estimates,
  so the top's IR drop and the paths through the SRAMs are estimates too.
  The sign-off DRC runs on sampled windows. The kit has one RC set, so the
  slow and fast SPEF are one extraction.
- In release 1.0 the tile's Liberty views are neither padded nor checked
  against the tile's netlist. Later commits pad and check them (`make
  check-views`); the raw views were at most 0.26 ps early.
- The top's Liberty is padded only at 20 ps slews. At 40 ps clock and 80 ps
  data slews its setup of `scan_en` is still 2.9 ps early, within the
  check's 1% on an arc of 2.5 ns.
- The plan gives no numbers for clock skew or insertion delay. The project's
  clock check bounds only the balance of the tiles' registers against the
  top's (within 30 ps).

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), the open tools (OpenROAD, KLayout, Verilator)
and the `signoff` command, which is the project's sign-off, with the ASAP7
platform in `$FLOW_HOME`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: both benches with coverage and mutants, both levels from clean through detailed routing, the ECO stage and GDS, early sign-off on both placed levels, the floorplan and scan rule checks with their fault case, the routed-layout gate at both levels, equivalence of both last netlists to the RTL, and the scan shift and four-state reset simulations |
| `make signoff` | rebuilds both levels from clean to GDS, builds and checks the hand-off views, runs the whole sign-off of the tile and then the top, and the project's own checks |
| `make release` | `make signoff` under the release bars |
| `make tile-final tile-views` | the tile to GDS, and its abstract and Liberty views at SS, TT and FF |
| `make top-final` | the top to GDS on the tile's views |
| `make views` | every hand-off view of both levels into `build/views/`, with `manifest.txt` |
| `make check-routed`, `make equiv`, `make sim-checks`, `make check-phys`, `make check-views` | the project's own checks (below) |
| `make check-routed-faults`, `make check-eco-faults`, `make sim-faults`, `make check-phys-faults`, `make check-views-faults`, `make check-power-sources-fault`, `make mutant-proofs-fault`, `make clock-census-fault` | each own check failing on its fault case in `tests/cases/` |
| `make top-hold-census`, `make top-power-sources` | the top's hold buffers by interface; the generated power sources |
| `make tile-clock-census`, `make top-clock-census`, `make tile-hold-census` | each level's clock insertion, tree, hold buffers and sign-off power from its final layout and sign-off (`runs/12_clock_recovery.rst`); the tile's hold buffers alone |
| `make pictures`, `make tile-picture`, `make top-picture` | the layout pictures in `runs/` |

`make ci`, called by `.ci/run` with an empty `HOME`, passed all 17 steps in
22.6 minutes on a clean clone of commit `267557d`, and in 21.0 minutes on
one of the release commit `d6a44ad`; the layout and the sign-off runs go side
by side at 8 and 7 threads.

## The project's own checks

| Check | What it holds | Result in the release run |
|---|---|---|
| Routed-layout gate (`checks/routed.tcl`) | constraints that match nothing, unconstrained endpoints, legal cells and macros, connected supplies, routed nets, router DRC, and slack at SS and FF unless `signoff/pending` lists it | pass at both levels and modes |
| Equivalence (`tools/equiv.mk`) | the last netlist of each level equals its RTL, `scan_en` at 0, x strict at both levels | pass at both levels, and both fault cases found |
| Scan shift (`checks/scan_shift/`) | a pattern through all 4 tile chains and all 36 top chains, checked at the far end | pass: tile chains of 1,864 and 1,865 flops, top 36 chains, 70,057 flops |
| Four-state reset (`checks/four_state/`) | no control output unknown after reset, on RTL and netlists | pass on RTL and netlists at both levels |
| Physical (`checks/physical/`) | flat timing, SLVT share, tile utilization, channels, clock insertion and balance, IR split | all pass (`runs/11_release.rst`) |
| Views (`checks/views/`) | the top's LEF against its routed database, and every port arc of its Liberty against the routed netlist and SPEF, at two pairs of slews | pass: 309 pins; 2,280 arcs at SS and at FF, largest difference 0.7 ps at 20 ps slews and 2.9 ps at 40/80 ps |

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
