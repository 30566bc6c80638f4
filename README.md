# Sajama-FSC

Sajama-FSC is the foveated splat compositor for one eye of a headset display
SoC. It takes depth-sorted Gaussian splats from the sort unit, blends them
front to back in eight blend tiles of four lanes each, keeps the resolved bins
in eight tile-buffer SRAMs, and upsamples the coarse rings around the gaze
point into full-resolution pixels, two a cycle, for the display-link
controller. It is built on ASAP7 at 1.35 GHz in two hardened levels: the tile
`blend_tile`, placed eight times, and the L-shaped top `sajama_fsc` with
twelve 256 x 64 SRAMs.

![Placed top](runs/sajama_fsc_small.png)

**Status.** Both levels are synthesized and placed at full size on their
floorplans, and both testbenches pass with the throughput figures met. Clock
trees, routing, GDS and a whole sign-off run are not done yet, so the design
is **not signed off**. The figures below come from commit `6c216ea` and the
runs recorded in `runs/`.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 5% OCV, 25 ps uncertainty | 740.7 ps | placed, ideal clock: tile WNS -18.4 ps, top WNS -1.5 ps | `runs/04_placed_on_views.rst` |
| Hold at placement | 8 ps uncertainty | tile +3.4 ps, top +26.9 ps (SS, ideal clock); FF not run | `runs/04_placed_on_views.rst` |
| Throughput per tile | at most 8 cycles per full-bin splat | 8.00 (tile and top benches) | bench `+test=workload` |
| Output rate | at least 2 pixels a cycle | 2.00 (top bench) | bench `+test=workload` |
| Tile cells | 68,000 (34,000 estimated) | 57,492 at 4 lanes | `runs/01_trial_synthesis.rst` |
| Top's own cells | 60,000 (30,000 estimated) | 28,016 | `flow/sajama_fsc/README.rst` |
| Tile utilization | 62% routed | 55.3% placed; routed figure not yet measured | `runs/02_tile_trial_placement.rst` |
| Channels between tiles | at most 12 um | 6.37 um | floorplan check |
| SLVT share | at most 32% | tile 15.5%, top 3.1% (placed) | `runs/04_placed_on_views.rst` |
| Static IR drop | 0.5% tile, 2.5% top | not measured; an estimate of the top read 2.36% | `runs/03_top_trial_placement.rst` |
| Layers | tile M1-M6, top M1-M7, M8/M9 power | held by the floorplan check at placement | floorplan check |
| Sign-off | SIGNOFF PASS at every level | early runs PARTIAL at both levels; no whole run yet | CI |

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), the open tools (OpenROAD, KLayout, Verilator)
and the `signoff` command, which is the project's sign-off, with the ASAP7
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: both benches with coverage and mutants, both flows through placement, the tile's hand-off views, early sign-off at both levels, the floorplan and scan rule checks with their fault case, and the placed-timing gate |
| `make tile` | tile synthesis, floorplan, grid, pins and placement |
| `make tile-views` | the tile's abstract and its Liberty views at SS, TT and FF |
| `make top` | top synthesis and layout through placement on the tile's views |
| `make pictures` | the layout pictures in `runs/` |

Results go to `build/`. `make ci` takes about 22 minutes on 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model, the SRAM and clock-gate cell models |
| `tb/` | the tile and top testbenches |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout stages and settings for each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | the floorplan and scan rule check |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run records and layout pictures |
| `tests/cases/` | inputs of the project's own check tests |

## Open items

- Clock trees, routing, fill, GDS and the tile's routed views.
- A whole `signoff run` at each level in both modes, gate-level simulation,
  equivalence, power and IR drop, DRC and LVS.
- The project's own scripts for scan shift simulation, the four-state check
  after reset, flat timing across both levels, skew and insertion delay, and
  the Vt and IR splits.
- The tile is 69% above its cell estimate, and the top's box is
  720.6 x 319.7 um against a first estimate of about 500 x 270 um.
