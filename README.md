# Sajama-FSC

Sajama-FSC is the foveated splat compositor for one eye of a headset display
SoC. It takes depth-sorted Gaussian splats from the sort unit, blends them
front to back in eight blend tiles of four lanes each, keeps the resolved bins
in eight tile-buffer SRAMs, and upsamples the coarse rings around the gaze
point into full-resolution pixels, two a cycle, for the display-link
controller. It is built on ASAP7 at 1.35 GHz in two hardened levels: the tile
`blend_tile`, placed eight times, and the L-shaped top `sajama_fsc` with
twelve 256 x 64 SRAMs.

![Routed top](runs/sajama_fsc_routed.png)

**Status.** The RTL is frozen (see below). Both levels are routed to GDS at
full size, and `make signoff` has been run once from a clean build of commit
`65d4c0f`:

| Level | Verdict | Open |
|---|---|---|
| `blend_tile` | **SIGNOFF PASS** (28 checks passed) | nothing |
| `sajama_fsc` | SIGNOFF FAIL: 28 checks passed, `record` failed, `gatesim` open | `record`: cell area 7,447.6 um2 against 7,209.2 recorded before the M8/M9 grid change (2% allowed); the placement figures were recorded again afterwards by a run of `size` and `placement` alone, not by a whole run. `gatesim`: see Open items |

The design is therefore **not signed off** as a whole. The figures below come
from that run unless a row names another run in `runs/`.

## RTL freeze

The RTL and both outlines are frozen with the commit that adds this section; the RTL
has not changed since commit `ffb3ac2`. From here
on an RTL change needs a reason from a sign-off report, a review finding or
a failing test, and CI runs coverage and mutants on every landing (it already
did). The outlines, derived in `doc/physical.rst`:

| Level | Die | Area |
|---|---|---|
| `blend_tile` | 114.156 x 136.890 um, routed utilization 62.1% | 15,627 um2 |
| `sajama_fsc` | L shape in a 720.144 x 311.040 um box (223,994 um2), notch 240.084 x 155.520 um at (480.060, 0) | 186,656 um2 |

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 740.7 ps | tile setup +14.5 ps, top +4.3 ps | sign-off `slack` |
| Hold at every corner | 8 ps uncertainty | tile +12.1 ps (FF), top +8.1 ps (both from the top's sign-off on the tile's views) | sign-off `slack` |
| Flat timing across both levels | met at SS and FF | setup +11.1 ps (SS), +169.9 ps (FF); hold -7.3 ps at SS on a top input port (open), 0.0 ps at FF; at least 61.8 ps across every tile boundary | `make check-flat` |
| Throughput per tile | at most 8 cycles per full-bin splat | 8.00 (tile and top benches) | bench `+test=workload` |
| Output rate | at least 2 pixels a cycle | 2.00 (top bench) | bench `+test=workload` |
| Tile cells | 68,000 (34,000 estimated) | 57,492 synthesized at 4 lanes; 67,456 routed with the clock tree and repair | sign-off `size` |
| Top's own cells | 60,000 (30,000 estimated) | 48,451 logic cells routed, with the clock trees and about 10,000 hold buffers | sign-off `size` |
| Tile utilization | 62% routed | 62.1% | `make check-utilization` |
| Channels between tiles | at most 12 um | 6.372 um | `make check-channels` |
| SLVT share | at most 32% of each level's cells | tile 28.7%, top 10.1% | `make check-slvt` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | tile 0.43%, top 2.33% (VDD), 1.32% (VSS); with the tile's, 2.73% and 1.75% (estimates: 3 mW assumed per SRAM) | sign-off `ir`, `make check-ir` |
| Coverage | 90% of lines and branches | tile 100% / 99.3%, top top 99.6% / 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | tile 29/30, 19/20; top 28/30, 19/20 | sign-off `mutants` |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | held by sign-off `routing` | sign-off |

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), the open tools (OpenROAD, KLayout, Verilator)
and the `signoff` command, which is the project's sign-off, with the ASAP7
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: both benches with coverage and mutants, both levels from clean through detailed routing and GDS (the top on the routed tile's views), early sign-off on both placed levels, the floorplan and scan rule checks with their fault case, the routed-layout gate at both levels, equivalence of both last netlists to the RTL, and the scan shift and four-state reset simulations |
| `make signoff` | rebuilds both levels from clean to GDS, runs the whole sign-off of the tile and then the top, and the project's own checks |
| `make tile-final tile-views` | the tile to GDS, and its abstract and Liberty views at SS, TT and FF |
| `make top-final` | the top to GDS on the tile's views |
| `make check-routed`, `make equiv`, `make sim-checks`, `make check-phys` | the project's own checks (below); `check-routed-faults`, `sim-faults` and `check-phys-faults` show each one failing on its fault case in `tests/cases/` |
| `make pictures`, `make tile-picture`, `make top-picture` | the layout pictures in `runs/` |

Results go to `build/`. `make ci` took 34.6 minutes on a clean clone of
commit `65d4c0f` (17 steps passed; the one that failed, the placed-timing
gate, was retired in the next commit, since the routed gate covers it);
the same command on a clean clone of commit `20192d3` passed all 17 steps in 34.6 minutes.

## The project's own checks

| Check | What it holds | Result in the `make signoff` run |
|---|---|---|
| Routed-layout gate (`checks/routed.tcl`) | constraints that match nothing, unconstrained endpoints, legal cells and macros, connected supplies, routed nets, router DRC, and slack at SS and FF unless `signoff/pending` lists it | pass at both levels and modes (tile setup +10.7 ps, top +3.5 ps at SS on the flow's extraction) |
| Equivalence (`tools/equiv.mk`) | the last netlist of each level equals its RTL, `scan_en` at 0 | pass at both levels; the tile's fault case is found |
| Scan shift (`checks/scan_shift/`) | a pattern through all 4 tile chains and all 36 top chains, checked at the far end | pass: tile chains of 1,864 and 1,865 flops, top 36 chains, 70,057 flops |
| Four-state reset (`checks/four_state/`) | no control output unknown after reset, on RTL and netlists | pass on RTL and netlists at both levels |
| Physical (`checks/physical/`) | flat timing, SLVT share, tile utilization, channels, clock insertion and balance, IR split | all pass but flat hold at SS (-7.3 ps, listed in `signoff/pending`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model, the SRAM and clock-gate cell models |
| `tb/` | the tile and top testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout stages and settings for each level, CI and sign-off scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `runs/` | run records, sign-off figures and layout pictures |
| `tests/cases/` | inputs of the project's own check tests |

## Open items

- The top's gate simulation (`signoff/pending`, `sajama_fsc:gatesim`): the
  tiles are simulated as RTL inside the top's netlists, and from a random or
  all-ones start a queue assertion of `tile_control` judges the start state at
  time 0, before the synchronized reset reaches the tiles, so every run stops
  there. The tile's own gate simulation passes on both netlists.
- Flat timing (`signoff/pending`, `flat_timing`): hold at SS on the flat
  design is -7.3 ps on the input `splat_in_data[61]`, because the flat
  design's mean clock arrival, from which the SDC counts port delays, takes in
  the tiles' registers. The top alone reads at least +7.9 ps.
- Mutant survivors. Tile: 12 and 97 in `tile_control`'s packer, argued
  equivalent at the ports by hand, not proved. Top: 3 (a `b_before` carry
  term in a tile) is a real miss with no killing test yet; 18 (reset value of
  `pix_out_data` bit 55) and 91 (`status_ack` hold term) change nothing that
  the specification defines (`pix_out_data` while invalid, and a status lag
  that is bounded only from above).
- The specification's packing rule and the RTL differ for back-to-back small
  splats: a splat whose first cycle is also its last never lets the next one
  fill its free lanes, so two 5-entry splats take 1.5 cycles each against
  1.25 by the rule as written. The full-bin figure (8 cycles) is unaffected.
  The specification also leaves the FIFO-to-packer latency unstated.
- The top's equivalence treats an x in the RTL as free (the filter's
  nine-entry FIFO is read past its end when empty); with x held strict the
  proof gave no answer in 21 minutes. At the top, the tiles' scan outputs
  `scan_out[31:0]` are removed from the comparison with the top's own.
- SRAM power (3 mW each) and SRAM timing (typical views only) are estimates,
  so the top's IR drop and the paths through the SRAMs are estimates too.
  The sign-off DRC runs on sampled windows.
- The plan gives no numbers for clock skew or insertion delay. The project's
  clock check bounds only the balance of the tiles' registers against the
  top's (within 30 ps; the worst is -16.7 ps at SS).
