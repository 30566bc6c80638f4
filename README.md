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

The figures come from the release run of commit `636b34b`, release 1.1
(`runs/13_release_1_1.rst`), unless a row names another run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 740.7 ps | tile setup +19.0 ps, top +32.0 ps | sign-off `slack` |
| Hold at every corner | 8 ps uncertainty | tile +12.4 ps (FF), top +7.7 ps (FF) | sign-off `slack` |
| Flat timing across both levels | met at SS and FF | setup +20.2 / +177.3 ps, hold +24.1 / +7.7 ps (SS / FF) | `make check-flat` |
| Throughput per tile | at most 8 cycles per full-bin splat | 8.00 (tile and top benches) | bench `+test=workload` |
| Output rate | at least 2 pixels a cycle | 2.00 (top bench) | bench `+test=workload` |
| Tile cells | 68,000 (34,000 estimated) | 57,492 synthesized at 4 lanes; 67,045 placed with the clock tree and repair | sign-off `size`, `placement` |
| Top's own cells | 60,000 (30,000 estimated) | 27,958 synthesized; 37,776 placed with the clock trees, repair and 2,606 hold buffers | sign-off `size` |
| Tile outline | at most 15,630 um2 | 114.156 x 136.890 um, 15,627 um2 | sign-off `goals` |
| Top outline | at most 224,000 um2 (box) | L shape in a 720.144 x 311.040 um box, 223,994 um2 (die 186,656 um2) | sign-off `goals` |
| Tile utilization | 62% routed | 62.36% | `make check-utilization` |
| Channels between tiles | at most 12 um | 6.372 um | `make check-channels` |
| SLVT share | at most 32% of each level's cells | tile 22.0%, top 8.7% | `make check-slvt` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.49%, top 2.33%, 2.75% in all (estimates: 3 mW assumed per SRAM) | sign-off `ir`, `make check-ir` |
| Coverage | 90% of lines and branches | tile 100% / 99.3%, top 99.6% / 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30, 19/20; top 29/30, 19/20 | sign-off `mutants` |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | held by sign-off `routing` | sign-off |

### Clocks, release 1.0 and 1.1

Release 1.1 rebuilt the clock trees of both levels (the physical plan,
Clocks). Insertion is the mean clock arrival at a level's registers, on
sign-off's parasitics, from the clock census of each release run
(`runs/12_clock_recovery.rst`, where the ranges, the attempts and the causes
of the misses are).

| Figure | Release 1.0, `d6a44ad` | Release 1.1, `636b34b` | Aim of 1.1 |
|---|---|---|---|
| Tile, register insertion at SS / FF | 230.3 / 136.0 ps | 204.5 / 123.2 ps | down: met |
| Top, `clk` register insertion at SS / FF | 532.8 / 322.7 ps | 464.1 / 301.1 ps | at most 380 ps at SS: **missed** |
| Top, tiles' registers against the top's at SS / FF | +3.4 / -1.9 ps | +7.5 / -2.9 ps | |
| Top, SRAM clock pins against the registers at SS / FF | +8.8 / +6.6 ps | -30.1 / -13.1 ps | |
| Tile, clock buffers and gates | 685, 92 ICGx1 | 453, 92 ICGx8DC | |
| Top, clock buffers and gates (`clk`, `ring_clk`) | 1,523 and 52; 248 and 2 ICGx1 | 933 and 60; 248 and 2 ICGx5 | |
| Top, hold buffers | 4,509 | 2,606 | at most 1,500: **missed** |
| Tile, hold buffers | 6,163 | 6,108 | |
| Tile, clock power | 4.208 mW | 4.294 mW | down: **missed** (+2%) |
| Top, clock power (own trees) | 3.777 mW | 3.526 mW | down: met |
| Tile, total power | 25.090 mW | 24.937 mW | |
| Top, total power with tiles and SRAMs | 289.891 mW | 288.362 mW | down: met |
| Cells placed, tile / top | 67,456 / 41,191 | 67,045 / 37,776 | down or equal: met |
| SLVT share, tile / top | 28.7% / 6.4% | 22.0% / 8.7% | down or equal: met at the tile, **missed** at the top |

## Status and release 1.1

Both levels are **signed off**, and release 1.1 is commit `636b34b`. `make
release` (the whole of `make signoff` under the release bars, where nothing
may be open) was run on a clean checkout of that commit and passed all nine
steps in 99 minutes (`runs/13_release_1_1.rst`):

| Level | Verdict under `--release` |
|---|---|
| `blend_tile` | **SIGNOFF PASS** (27 checks passed) |
| `sajama_fsc` | **SIGNOFF PASS** (29 checks passed) |

Every own check of that run passed, as did the build and the checks of the
hand-off views. The previous release, 1.0, is commit `d6a44ad`
(`runs/11_release.rst`); it stays buildable from its own commit.

Release 1.1 changes the layout and the views, not the RTL, the benches or the
constraints. Against 1.0 it has the rebuilt clock trees of both levels, the
tile's Liberty views padded and checked against the tile's routed netlist at
SS, TT and FF, and the specification's rule for a splat that covers none of
a tile's entries. The top's synthesis reads the tile's slow view, so its
netlist moved with the new tile (27,958 cells against 27,965).

The RTL was frozen at commit `658514d`. Since then it changed twice, each
for a finding of `doc/design_review.rst`: the state assertions wait for their
reset (simulation only, the netlists are byte for byte the same, C3), and the
FIFO reads no slot past its end (C2).

A release contains the RTL, the testbenches and the reference model, the
constraints of both modes, the layout flow of both levels with its ECO stage,
and the hand-off views that `make views` builds into `build/views/`: GDS,
LEF, netlists with and without supply pins, SPEF, SDC, and Liberty of the
tile at SS, TT and FF and of the top at SS and FF, with a manifest. The
integration notes (`doc/integration.rst`) tell a chip integrator how to use
them. Its known limits are the open items below.

## Closed and open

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

- Aims of the clock rework that release 1.1 missed, each after three or
  more attempts (`runs/12_clock_recovery.rst`):
  - the top's mean register insertion at SS is 464.1 ps against at most 380:
    the farthest sinks lie about 740 um of wire from the clock pin on the
    west edge, and the tiles' registers sit behind their own 221 ps
    (findings K1 and K2). Moving the clock pin would change the interface.
  - the top has 2,606 hold buffers against at most 1,500. Two registers on
    leaves that part high in the tree lose the 5% derates on the rest of
    some 290 ps at FF, which the flow's 10 ps hold margin meets with
    buffers; repairing hold only on extracted wires gave 610, but changes
    the margins and was not taken.
  - the top's SLVT share rose from 6.4% to 8.7%.
  - the tile's clock power rose 2%, from 4.208 to 4.294 mW: the x8 gates'
    own power grew more than the buffers' fell. ICGx5 gates cut it to
    4.012 mW but took more cells than release 1.0.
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
  data slews its setup of `scan_en` is still 3.44 ps early, within the
  check's 1% on an arc of 2.5 ns.
- The release run's `lock` check had nothing to compare in the release's
  clean checkout (N/A at both levels); the locked files of `636b34b` equal
  those of the working checkout, where `lock` passed at both levels.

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
21.8 minutes on a clean clone of the release 1.1 commit `636b34b`, run with
no environment but `PATH`, `FLOW_HOME` and `PYTHON_EXE`, and in 21.0 minutes
on one of the release 1.0 commit `d6a44ad`; the layout and the sign-off runs
go side by side at 8 and 7 threads.

## The project's own checks

| Check | What it holds | Result in the release run |
|---|---|---|
| Routed-layout gate (`checks/routed.tcl`) | constraints that match nothing, unconstrained endpoints, legal cells and macros, connected supplies, routed nets, router DRC, and slack at SS and FF unless `signoff/pending` lists it | pass at both levels and modes |
| Equivalence (`tools/equiv.mk`) | the last netlist of each level equals its RTL, `scan_en` at 0, x strict at both levels | pass at both levels, and both fault cases found |
| Scan shift (`checks/scan_shift/`) | a pattern through all 4 tile chains and all 36 top chains, checked at the far end | pass: tile chains of 1,864 and 1,865 flops, top 36 chains, 70,057 flops |
| Four-state reset (`checks/four_state/`) | no control output unknown after reset, on RTL and netlists | pass on RTL and netlists at both levels |
| Physical (`checks/physical/`) | flat timing, SLVT share, tile utilization, channels, clock insertion and balance, IR split | all pass (`runs/13_release_1_1.rst`) |
| Views (`checks/views/`) | the top's LEF against its routed database, and every port arc of the Liberty of both levels against the level's routed netlist and SPEF, at two pairs of slews | pass: 309 pins; top 2,280 arcs at SS and at FF, largest difference 1.05 ps at 20 ps slews and 3.44 ps at 40/80 ps; tile 1,392 arcs at SS, TT and FF, at most 0.36 ps |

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
