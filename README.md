# Olivewood-RTU

Olivewood-RTU is the motion-blur ray traversal unit of a GPU ray-tracing
core. It keeps 256 rays in flight, fetches four-wide BVH nodes and
motion-blurred triangles from the L0 cache, and returns the closest hit of
each ray. The top level (`rtu_top`) holds ray state, stacks and hit records
in eight SRAMs and dispatches items to twelve hardened tiles (`rtu_tile`),
each with a node engine and a watertight triangle engine on one FP32 fused
multiply-add. It is built in ASAP7 for 800 MHz with our own Yosys and
OpenROAD flow.

![Placed top level: two rows of six tiles along the spine, SRAMs in the west region](runs/layout_top.png)

The design is **not signed off**. Both levels are synthesized and placed;
clock trees, routing, GDS and the full sign-off run are the next work.

## Targets

Figures are from commit `debf6d0`, whose RTL they were all measured on (the tile RTL is unchanged since its placement). Runs are named in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, every record bit-exact | all runs pass | 10 of 10 runs pass | bench | met |
| Sustained rate | at least 850 items a kilocycle | 865 at a 19% triangle share | bench workload, `runs/rate.rst` | met |
| Node result latency | at most 28 cycles | 28 | `checks/tile_latency.py` | met |
| Triangle result latency | at most 60 cycles | 65 | `checks/tile_latency.py`, `runs/tri_latency.rst` | open |
| Placed setup at SS, tile | WNS no worse than -62 ps | -41.6 ps | `runs/placement.rst` | met (placement goal) |
| Placed setup at SS, top | WNS no worse than -62 ps | +8.0 ps | `runs/placement.rst` | met (placement goal) |
| Sign-off setup and hold, SS and FF | no negative slack | not run | | open |
| SLVT share, tile / top | at most 25% | 0.6% / 0.7% (placed) | `make check-cell-mix`, `runs/own_checks.rst` | met at placement |
| Gated flops, tile / top | at least 90% | 99.0% / 97.9% | `make check-cell-mix`, `runs/own_checks.rst` | met at placement |
| Static IR drop | 1.0% tile, 2.0% top | not run | | open |
| Idle and partial-load power | at most 15% and 40% of full load | not run | | open |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 24 of 30 / 16 of 20 | `signoff run --only mutants` | open |
| Cells, tile / top | about 28,000 / 16,000 | 41,271 / 59,385 placed | `runs/placement.rst` | over the estimate |

`TILES` is 12, the smallest accepted count, since the whole unit is already
about 555,000 placed cells against the estimate of 350,000. Fourteen tiles
raised the rate from 773 to only 790 in a trial, so the rate was not
limited by triangle engines (`runs/rate.rst`).

## What is open

The pending list is `signoff/pending`. In short:

- The triangle latency is 65 cycles against 60. Three schedules on the one
  multiply-add were tried and none reaches 60 (`runs/tri_latency.rst`).
- The bench catches 24 of 30 drawn mutants against a bar of 26. Five of
  the six left look equivalent at the ports, and no proof of that finished
  on a design of this size.
- Both levels are well above their cell estimates.
- Scan chains are swapped in but not stitched, and no clock tree, routing,
  GDS, hand-off views beyond the placed tile's abstract, power or IR
  analysis exists yet. No whole `signoff run` has been made.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtu_pkg.sv` holds sizes and tile timing |
| `rtl/sram/` | Our behavioural models of the two SRAM macros, for simulation only |
| `tb/` | The self-checking top-level bench and its L0, AXI and port monitors |
| `model/` | The bit-exact reference model, its own checks, and the case generator |
| `tests/cases/` | Cases written by `model/gen_cases.py` |
| `flow/` | Constraints by level and mode, level settings, and one script per flow stage |
| `signoff/` | Sign-off configurations, the locked limits, and the pending list |
| `designs/` | Design descriptions of both levels for the sign-off command |
| `checks/` | Our own checks of targets that the sign-off command does not measure |
| `doc/` | Specification, interface, and the design review table |
| `runs/` | Run records, the run table, and layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6), which is
its sign-off, and Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
KLayout's Python module, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs the model's own checks, the bench and mutants through
`signoff run signoff/rtu_top.toml --only lock,design,bench,mutants`, the
tile through placement with its floorplan check, the early sign-off of
both levels, and the latency check, and ends with a line `N passed, M
failed`. Other targets:

| Target | Does |
|---|---|
| `make cases` | Regenerate `tests/cases/` from the model |
| `make tile-place`, `make top-place` | Synthesis, floorplan, power grid and placement of a level |
| `make tile-views` | The placed tile's abstract LEF and Liberty at SS, TT and FF |
| `make pictures` | The layout pictures in `runs/` |
| `make check-cell-mix` | SLVT share and gated flops of both placed levels |
| `make check-four-state` | No control output unknown after reset, in Icarus (about 15 minutes) |

`build/` holds every result and is not committed. A stage is redone when the
content of its inputs changes.
