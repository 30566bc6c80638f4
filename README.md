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

Release 1.5 keeps the register ring's packets whole across a ring reset: at
both ends of the reset a packet leaves the ring node whole or not at all, and
a data word whose header fell in the reset is dropped with its packet
(`runs/20_ring_reset.rst`). The top is laid out again from its RTL. The tile
is release 1.4's, the new base of both levels with clusters of spare cells,
so that a later change of function can be made in metal alone
(`runs/18_spare_cells.rst`).

## Targets and results

The figures come from the release run of commit `963c6c6`, release 1.5
(`runs/21_release_1_5.rst`), whose every recorded figure equals the
development runs' in `runs/20_ring_reset.rst`, unless a row names another
run. The tile's are release 1.4's, which its rebuilt layout equals byte for
byte.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 740.7 ps | tile setup +3.8 ps, top +30.6 ps | sign-off `slack` |
| Hold at every corner | 8 ps uncertainty | tile +9.4 ps (FF), top +5.7 ps (FF) | sign-off `slack` |
| Flat timing across both levels, both modes | met at SS and FF | func: setup +3.5 / +180.1 ps, hold +18.1 / +5.5 ps (SS / FF); scan shift: setup +135.1 / +354.5 ps, hold +18.1 / +5.5 ps | `make check-flat check-flat-shift` |
| Throughput per tile | at most 8 cycles per full-bin splat | 8.00 (tile and top benches) | bench `+test=workload` |
| Output rate | at least 2 pixels a cycle | 2.00 (top bench) | bench `+test=workload` |
| Tile cells | 68,000 (34,000 estimated) | 57,492 synthesized at 4 lanes; 63,676 placed with the clock tree, repair, 1,548 hold buffers and 360 spare cells | sign-off `size`, `placement` |
| Top's own cells | 60,000 (30,000 estimated) | 27,978 synthesized; 37,634 placed with the clock trees, repair, 2,322 hold buffers and 572 spare cells | sign-off `size` |
| Tile outline | at most 15,630 um2 | 114.156 x 133.110 um, 15,195 um2 | sign-off `goals` |
| Top outline | at most 224,000 um2 (box) | L shape in a 720.144 x 311.040 um box, 223,994 um2 (die 186,656 um2) | sign-off `goals` |
| Tile utilization | 62% routed | 62.19%, spares counted | sign-off `placement`, `make check-utilization` |
| Channels between tiles | at most 12 um | 6.372 um | `make check-channels` |
| SLVT share | at most 32% of each level's cells | tile 18.0%, top 6.4% | `make check-slvt` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.43%, top 2.33%, 2.76% in all (estimates: 3 mW assumed per SRAM) | sign-off `ir`, `make check-ir` |
| Coverage | 90% of lines and branches | tile 100% / 99.3%, top 99.6% / 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30, 19/20; top 29/30, 19/20 | sign-off `mutants` |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | held by sign-off `routing` | sign-off |

### Release 1.5 against release 1.4

The top is a new layout of the changed RTL, with its spare cells placed anew;
the tile is unchanged. Hold buffers come from the census of each layout
(`make top-hold-census`).

| Figure | Release 1.4, `a27a697` | Release 1.5 |
|---|---|---|
| Top bench on the locked bench | 11 of 12 runs (`resets` fails) | 12 of 12 |
| Top coverage, mutants | 99.6% / 98.5%, 29 of 30, 19 of 20 | the same, survivors 18 and 91 as before |
| Top, setup SS / hold FF | +9.3 / +6.0 ps | +30.6 / +5.7 ps |
| Flat timing, setup SS / hold FF | +3.5 / +5.6 ps (scan shift +161.5 / +5.6 ps) | +3.5 / +5.5 ps (scan shift +135.1 / +5.5 ps) |
| Top, hold buffers | 2,050 | 2,322 (891 core logic, 656 scan shift, 373 SRAM inputs, 224 spine, 131 tile outputs, 46 ring, 1 port) |
| Top, SLVT share | 6.1% | 6.4% |
| Top, spare clusters, cells, area | 27, 594, 68.5 um2 (1.00%) | 26, 572, 66.0 um2 (0.97%) |
| Farthest register from a whole cluster | top 37.4 um of 45 | top 43.9 um of 45 |
| Top, total power with tiles and SRAMs | 286.388 mW | 285.330 mW |
| Static IR drop, top / in all | 2.33% / 2.76% | 2.33% / 2.76% |
| Top, LEF | release 1.3's | release 1.3's, byte for byte (`make check-views-lef-sum`) |
| Tile, final DEF | `78fc6930...` | the same, byte for byte |

## Status and release 1.5

Both levels are **signed off**, and release 1.5 is commit `963c6c6`. `make
release THREADS=8 SIGNOFF_JOBS=14` was run on a clean checkout of that
commit, with the locked copies beside it, and passed all eleven steps in 150
minutes (`runs/21_release_1_5.rst`): it rebuilt both levels, checked their
final DEFs against `eco/release_1_5.sha256` byte for byte, built and checked
the views, and signed off both levels:

| Level | Verdict under `--release` |
|---|---|
| `blend_tile` | **SIGNOFF PASS** (28 checks passed, `lock` and `record` included) |
| `sajama_fsc` | **SIGNOFF PASS** (31 checks passed, `lock`, `levels`, `faults` and `record` included) |

Every own check of the run passed on both levels, as did CI on the same
commit. The top's power in the release run was 285.327 mW, within the record
check's tolerance of the development run's 285.330 mW.

A release contains the RTL, the testbenches and the reference model, the
constraints of both modes, the layout flow of both levels with its spare and
ECO stages, and the hand-off views that `make views` builds into
`build/views/`: GDS, LEF, netlists with and without supply pins, SPEF, SDC,
and Liberty of the tile at SS, TT and FF and of the top at SS and FF, with a
manifest. The integration notes (`doc/integration.rst`) tell a chip
integrator how to use them and how a metal-only change uses the spares.

The previous releases stay buildable from their own commits: 1.4 is
`a27a697` (`runs/19_release_1_4.rst`), 1.3 is
`9e66eae` (`runs/17_release_1_3.rst`), 1.2 is `754f40f`
(`runs/15_release_1_2.rst`), 1.1 is `636b34b` (`runs/13_release_1_1.rst`)
and 1.0 is `d6a44ad` (`runs/11_release.rst`). Release 1.3's block-last change
lives in this RTL, so its patches, start sums and ECO sign-off configuration
stand in `eco/release_1_3/`, outside the build and CI; they run at release
1.3's commit `9e66eae`.

## Closed and open

Closed in release 1.5:

- A ring reset alone amid packets no longer cuts a packet in half
  (`rtl/ring_node.sv`): at the reset's first edge a data word whose header
  has left still leaves and a header whose data word the reset ignores is
  dropped with no access, and the header/data count runs on through the
  reset, so that after it a header is taken only where a packet starts. The
  locked top bench's `resets` run failed on release 1.4's RTL (`ring_out_valid
  was high for 9 cycles ...: a packet left without its data word`) and passes
  now; signoff/pending is empty again.
- The ring node has a bench of its own with random packets and resets at
  every phase, `make sim-ring-node`, which fails on the node before the mend
  (`make sim-ring-node-fault`); both are in CI and the release.
- The specification's reset table and the interface say when the ring reset
  acts, the one data word that may leave in its first cycle, and that it
  clears both bits of `commit`; the interface also settles the block-count
  clamp's compare, the bits that no field defines and the node's latency.
- The top's Liberty views raise their hold arcs, as well as their setup arcs,
  to the routed netlist's timing where that is later, since the view writer
  gave `pix_out_ready`'s rising hold 4.2 ps early on the new layout.
- Release 1.5's final DEF sums are in `eco/release_1_5.sha256`, and
  `make eco-start-check` (with its fault case) holds a later change to them.

Closed in release 1.4:

- The block-last change is in the RTL (`rtl/recon_filter.sv`), the top bench
  runs `+test=block_last` as its twelfth run and plants a mutant of the
  block-last term as a sign-off fault; the locked bench failed on release
  1.3's RTL at every run before the change. The ECO's patches and sign-off
  configuration are retired; the ECO stages stay for a later change.
- Both levels carry spare cells: clusters on a grid cut from the level's
  regions, with a cluster beside the pixel-output registers at the top, each
  with its own tie cells, don't touch but for the flops, which hang on an
  ungated leaf of their clock. `make check-spares` holds every register within
  reach of a whole cluster and of a spare flop on its own clock, every input
  on its cluster's tie and every output open; its fault cases take a cluster
  out and move a cell away, and both are in CI.
- The ECO and final stages extract as sign-off does and read the SDC again on
  the extracted wires; the ECO stage mends up to 100 hold misses one by one.
  The top's SLVT share is bounded as the tile's. The hold margins were
  measured again (tile 7.5 ps on the routed stage, 5.5 ps on the ECO stage at
  both levels).
- The spare plan was reviewed given only the statement of work, the job and
  the plan; its findings P1 to P7 are in `doc/design_review.rst`.
- Release 1.4's final DEF sums were held by `make eco-start-check` (with
  its fault case); release 1.5's sums replace them.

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

- The ring node's header/data count follows `ring_in_valid` during its reset,
  so it relies on the ring's packet rule holding there too, and at power-on
  it starts at the first cycle with `ring_in_valid` low (the integration
  notes' power-on steps ask for one). A lone header from upstream, which the
  rule forbids, still passes alone. At power-on the first reset edge can let
  one word of the input stage's random state leave before the reset has
  acted; the 8-cycle minimum length covers it. A write whose data word leaves
  at the reset's first edge is undone by the reset. `runs/20_ring_reset.rst`
  lists them.
- The top's hold buffers rose from 2,050 to 2,322 with its new layout, above
  release 1.4's aim of 2,056; no aim was set for release 1.5, and nothing was
  done about it.
- The ECO stage's error against sign-off measured 0.9 ps at FF (1.1 ps at
  SS) on release 1.4's final layouts, and 0.8 ps at FF on release 1.5's top
  (`make top-hold-margins`; none on the optimistic side at SS), over the
  0.5 ps that its 5.5 ps margin allows; the margin was not raised.
- The top's routed stage keeps 14 ps although its error reached 18.6 ps on
  release 1.4's layouts and 22.9 ps on release 1.5's top (register to
  register, at FF), which the layout tool's own extraction causes; the ECO
  stage mends what it leaves.
- No change was tried through the spares: the ring-node change was made by a
  new layout of the top. A changed exp-table entry cannot be made in metal
  unless its paths have 80 to 120 ps of slack, which the plan lists as a
  limit; the 25-bit ring-map comparisons need their least significant stage
  changed.
- The top's setup at SS fell from +36.9 to +9.3 ps in release 1.4 (+30.6 ps
  in release 1.5) and the tile's from +7.1 to +3.8 ps with the SLVT bounds
  and the new layouts.
- No mutant of sign-off's draw falls in the block-last logic; the planted one
  stands in. The top bench has 12 runs, sign-off's most.
- Aims that release 1.2 missed (`runs/14_hold_recovery.rst`):
  - release 1.2's top had 1,869 hold buffers against at most 1,500 (from 2,606). The
    14 ps margin that covers the flow's largest measured error sends 1,427
    endpoints that met hold to repair. The count moves by a factor of two
    with the tree that the builder gives, which changes with every change of
    the tile's views; three attempts and two other trees gave 1,556 to 4,214.
  - the re-measure on the 1.2 top found an error of 9.5 ps on extracted
    wires, 0.5 ps over what its margin covers; the plan raises a margin once,
    and that top's sign-off hold was +9.5 ps.
- Aims of release 1.1 that stayed missed (`runs/12_clock_recovery.rst`):
  release 1.2's top had a mean register insertion at SS of 423.0 ps against
  at most 380, and its tile's clock power was 4.480 mW, above release 1.0's
  4.208 mW. Single
  tiles' registers lie up to 24.4 ps after the top's mean at SS (the mean is
  +8.1 ps), against the plan's 15 ps; the 30 ps sign-off limit holds.
- In release 1.2 the tile's setup at SS fell from +19.0 to +7.1 ps and the
  flat setup from +20.2 to +6.3 ps, since the tree stage no longer pads hold and SLVT cells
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
| `make ci` | the test command: both benches with coverage and mutants, both levels from clean through detailed routing, the ECO stage and GDS, early sign-off on both placed levels, the start check of a later change and its fault case, the spare reach check and its two fault cases, the floorplan and scan rule checks with their fault case, the routed-layout gate at both levels, equivalence of both last netlists to the RTL, the scan shift and four-state reset simulations, the ring node's own bench and its fault case, and the hold measurement's fault case |
| `make signoff` | rebuilds both levels from clean to GDS, checks their final DEFs against release 1.5's sums, builds and checks the hand-off views, runs the whole sign-off of the tile and then of the top, and the project's own checks |
| `make release` | `make signoff` under the release bars |
| `make tile-final tile-views` | the tile to GDS, and its abstract and Liberty views at SS, TT and FF |
| `make top-final` | the top to GDS on the tile's views |
| `make views` | every hand-off view of the tile and the top into `build/views/`, with `manifest.txt` |
| `make check-spares`, `make check-spares-fault`, `make check-spares-spread-fault`, `make spare-pictures` | the spare reach check on both routed levels and its fault cases; the pictures with the spares in red |
| `make eco-start-check`, `make eco-start-fault` | the final DEFs against release 1.5's sums (`eco/release_1_5.sha256`), which a later change runs before it starts, and a wrong sum |
| `make eco-source`, `make eco-final`, `make eco-equiv`, `make eco-checks` | for a later change: the patched copy of the design from the patches in `eco/`, the ECO on the routed top, its proof and its own checks (`flow/sajama_fsc_eco/`) |
| `make check-routed`, `make equiv`, `make sim-checks`, `make sim-ring-node`, `make check-phys`, `make check-views` | the project's own checks (below) |
| `make check-routed-faults`, `make check-eco-faults`, `make sim-faults`, `make check-phys-faults`, `make check-views-faults`, `make check-power-sources-fault`, `make mutant-proofs-fault`, `make clock-census-fault` | each own check failing on its fault case in `tests/cases/` |
| `make top-hold-census`, `make top-power-sources` | the top's hold buffers by interface; the generated power sources |
| `make tile-clock-census`, `make top-clock-census`, `make tile-hold-census` | each level's clock insertion, tree, hold buffers and sign-off power from its final layout and sign-off (`runs/12_clock_recovery.rst`); the tile's hold buffers alone |
| `make tile-hold-margins`, `make top-hold-margins`, `make flat-hold-endpoints` | each repair stage's timing of hold against sign-off's on the final layout, and the tile's endpoints alone and in the flat top (`runs/14_hold_recovery.rst`); `make hold-margins-fault` shows the measurement stopping on a damaged file |
| `make pictures`, `make tile-picture`, `make top-picture` | the layout pictures in `runs/` |

`make ci`, called by `.ci/run` with an empty `HOME`, passed all 25 steps in
48.7 minutes on a clean clone of the release 1.5 commit `963c6c6`, run with
no environment but `PATH`, `FLOW_HOME` and `PYTHON_EXE`, at the lowest
priority while the release run shared the machine; the layout and the
sign-off runs go side by side at 8 and 7 threads. The ring node's bench and
its fault case are new. On release 1.4's commit `a27a697` it passed all 23
steps it then had in 18.5 minutes, beside that release run.

## The project's own checks

| Check | What it holds | Result in the release run |
|---|---|---|
| Routed-layout gate (`checks/routed.tcl`) | constraints that match nothing, unconstrained endpoints, legal cells and macros, connected supplies, routed nets, router DRC, and slack at SS and FF unless `signoff/pending` lists it | pass at both levels and modes |
| Equivalence (`tools/equiv.mk`) | the last netlist of each level equals its RTL, `scan_en` at 0, x strict at both levels | pass at both levels, and both fault cases found |
| Scan shift (`checks/scan_shift/`) | a pattern through all 4 tile chains and all 36 top chains, checked at the far end; spare flops are on no chain | pass: tile chains of 1,864 and 1,865 flops; the top's 36 chains, 70,067 flops, chains 32 to 34 at 3,329 |
| Four-state reset (`checks/four_state/`) | no control output unknown after reset, on RTL and netlists | pass on RTL and netlists at both levels |
| Ring node (`checks/ring_node/`) | random packets and ring resets at every phase against a model of the node: every packet leaves whole or not at all, no data word as a header, no access for a cut packet | pass: 42,902 packets, 6,049 resets; the node before the mend fails |
| Physical (`checks/physical/`) | flat timing in both modes, SLVT share, tile utilization, channels, clock insertion and balance, IR split, spare reach | all pass on both levels (`runs/21_release_1_5.rst`) |
| Views (`checks/views/`) | the top's LEF against its routed database and against release 1.3's sum, and every port arc of the Liberty of both levels against the level's routed netlist and SPEF, at two pairs of slews | pass: 309 pins, the LEF equal to release 1.3's; the top's 2,288 arcs at SS and at FF, its setup and hold arcs raised to the netlist's; tile 1,392 arcs at SS, TT and FF |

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
