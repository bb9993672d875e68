# Olivewood-RTU

Olivewood-RTU is the motion-blur ray traversal unit of a GPU ray-tracing
core. It keeps 256 rays in flight, fetches four-wide BVH nodes and
motion-blurred triangles from the L0 cache, and returns the closest hit of
each ray. The top level (`rtu_top`) holds ray state, stacks and hit records
in eight SRAMs and dispatches items to twelve hardened tiles (`rtu_tile`),
each with a node engine and a watertight triangle engine on one FP32 fused
multiply-add. It is built in ASAP7 for 800 MHz with our own Yosys and
OpenROAD flow.

![Placed top level of the current flow (commit 5fd93e6, make pictures): two rows of six tiles along the spine, SRAMs in the widened west region, both stack banks of each half facing west](runs/layout_top.png)

The design is **not signed off**. The RTL is frozen (see below). The tile
is built by `make` to GDS and its whole `signoff run` ends in
**SIGNOFF PASS** (26 checks passed, at commit `e696f46`). The top's current
layout reaches GDS with its detailed route stopped after seven passes and
1,291 violations left, and its whole `signoff run --record` (commit
`ce4adb1`, log `build/logs/signoff_top_s10.log`) ends in **SIGNOFF FAIL**
with 20 checks passed. Setup misses by 146.2 ps at SS and hold by 17.5 ps
at FF; routing (34 of 38 rule items), DRC (7 of 10 judged deck items) and
LVS (83 shorts) fail at the two collector corners where the route
stalled; 1,237 pins are over the slew limit and 19 clock pins over the
clock-slew limit. The static drop now passes (1.84%, and 2.03% summed with
the tile). The ir and record checks fail only on pending rows that no
miss stands behind any more (removed since), and levels fails because the
run was made in a second checkout with no run of the tile in its build
folder. The earlier floorplan's first whole run (commit `8ca5cca`) ended
in SIGNOFF FAIL with 18 checks passed.

The flow has changed since. The west region is wider (commit `25aea16`),
the global-route stage keeps the clock tree's buffers from setup repair,
which had swapped the first tap's trunk and delay line to SLVT and left
4,000 registers up to 100 ps early (commit `bb17b12`), and both stack banks
of each half face west instead of each other (commit `5fd93e6`). On that
flow the top's global-route stage reads -39.3 ps setup, TNS -0.8 ns and
-3.5 ps hold with no overflow, against -127.1 ps, -85.2 ns and -29.5 ps
before the clock change. Its detailed route left 39,966, 11,997, 9,460,
2,482, 1,630, 1,474 and 1,291 violations after its first seven passes, and
by then nearly all of them sat at the two collector fences' corners at the
first tile column, where the collectors' wires turn north through a 19 um
corridor between the stack bank and the tile (`runs/drc_map_top.png`). It
was stopped there, and that layout went through fill, the final stage and
GDS (commit `ce4adb1`, route stopped by hand after seven passes,
`runs/top_route.rst`). The route stage now writes a database after each
pass. A second detailed route on a routed top database stops with DRT-1231
in its first pass, so a top route cannot be carried over a session's end.
A floorplan with that corridor twice as wide is built to its global
route (the flow of commit `42a4d9d` with `west_width` 213.84 um and
`sram_gap` 38.88 um, `runs/top_route.rst`), not yet routed.

![Detailed-route violations after seven passes (red) over the placed top of commit ce4adb1, drawn by flow/scripts/drc_map.py: the two collector corners at the first tile column hold nearly all](runs/drc_map_top.png)

## Targets

Tile figures are from the command's whole run on the final database that
`make` wrote, at commit `e696f46` (log `build/logs/signoff_tile_s5b.log`,
`runs/tile_backend.rst`); the tile's layout has not changed since commit
`01676ba`. Its own checks ran on the same layout at commit `7d0246f`. RTL
figures are from `signoff run signoff/rtu_top.toml --only
lock,design,bench,coverage,mutants` at commit `bc1c9dc`
(`runs/rtl_freeze.rst`). Top figures are from its clock-tree stage run by
`make top-cts` on the floorplan of commit `af19ea1`, on estimated
parasitics (`runs/top_clock.rst`), and from its routing stage run by
`make top-gds` at commits `63bed1a` (stopped in detailed routing) and
`cbe93c4` (stopped as detailed routing began), and from its global-route
and detailed-route stages run by `make top-route` at commit `ccd2945`
(stopped in the detailed route's second pass). The top's routed figures
are from the current flow's layout (`make top-gds` at commit `ce4adb1`,
the route stopped by hand after seven passes and its last pass's database
filled by the route stage's steps; `make` at that commit routes on past
seven passes, so it does not rebuild this exact layout) and the command's
whole run on it with
`--record` at commit `ce4adb1` (log `build/logs/signoff_top_s10.log`); the
first routed layout's figures are from commits `117735a` and `8ca5cca`
(log `build/logs/signoff_top_s8.log`, `runs/top_route.rst`). The current flow's global-route figures are from
`make top-groute` on the flow of commit `5fd93e6`, run from synthesis, the
M5 strap trial from `make top-groute` on commit `5b0fd6a` with the M5
straps at 5.4 um, and
CI passed in a fresh clone with an empty HOME at commit `340de8b` (5
passed, 0 failed, the triangle latency open, 1,370 s). Runs are named in
`runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench on RTL, every record bit-exact | all runs pass | 15 of 15 items pass | `signoff --only bench` | met |
| Sustained rate | at least 850 items a kilocycle | 876 at a 19% triangle share | bench workload, `runs/rtl_freeze.rst` | met |
| Node result latency | at most 28 cycles | 28 | `checks/tile_latency.py` | met |
| Triangle result latency | at most 60 cycles | 65 | `checks/tile_latency.py`, `runs/tri_latency.rst` | open |
| Coverage, lines and branches | at least 90% | top 100% / 99.9%, tile 100% / 99.8% | `signoff --only coverage` | met |
| Mutants caught, top / tile | 26 of 30 | 25 of 30 (five equivalent) / 26 of 30 | `runs/mutants.rst`, tile sign-off run | top open, tile met |
| Gate-level bench from random starts | passes | tile passes | tile sign-off run | met (tile) |
| Tile setup at SS, hold at SS and FF, both modes | no negative slack | +1.8 ps setup, +11.0 ps hold | tile sign-off run | met |
| Top clock: register arrivals at SS | balanced with the tiles' pins (no figure set) | taps 821 to 845 ps, leaves 859 to 919 ps | `runs/top_clock.rst` | balanced, before routing |
| Top setup and hold | no negative slack | -146.2 ps setup at SS (TNS -17.1 ns, 626 endpoints), -17.5 ps hold at FF (13 endpoints), on the current flow's layout routed for seven passes (commit `ce4adb1`); first routed layout: -228.2 ps and -26.7 ps (commit `8ca5cca`) | top sign-off run, `runs/top_route.rst` | open |
| Top routing | no overflow, no violation | 1,291 violations after seven detailed passes, at the collector corners; sign-off: routing 34 of 38 items, DRC 7 of 10 judged items and LVS (83 shorts) fail (commit `ce4adb1`); first routed layout: 34,841 violations, 1,384 shorts (commit `8ca5cca`) | top sign-off run, `runs/top_route.rst` | open |
| Top slew, capacitance and clock checks | within the limits | 1,237 pins over 320 ps slew at SS (worst 707 ps), clock-path slew 76.0 ps at TT (19 pins); capacitance and port-register skew pass (commit `ce4adb1`) | top sign-off run | open |
| Flat timing across the hierarchy | no negative slack | func setup -290.1 ps at SS, hold -39.8 ps at FF (first routed layout, commit `48475c8`; not yet run on the current layout) | `make flat-timing` | open |
| Clock-path slew, tile / top | at most 60 ps | 52.0 ps at SS / 457.1 ps at SS (1,081 of 24,980 pins over, SRAM clock pins the worst; first routed layout, not yet run on the current one) | `make clock-slew` on the routed layouts, sign-off | met (tile), open (top) |
| SLVT share, tile / top | at most 25% | 0.7% / 3.6% (routed) | `make check-cell-mix` | met |
| Gated flops, tile / top | at least 90% | 99.0% / 98.0% (routed) | `make check-cell-mix` | met |
| Static IR drop, tile / top / sum | 1.0% / 2.0% / 3% | 0.19% / 1.84% / 2.03% (first routed layout: 2.98% and 3.16%) | tile sign-off run; top sign-off run at commit `ce4adb1`; `checks/ir_sum.py` on both runs' reports | met |
| Power at TT, full load, tile / whole unit | no limit set | 10.54 mW / 212.7 mW | tile sign-off run, top run of power at commit `48475c8` | recorded |
| Idle and partial-load power | at most 15% and 40% of full load | 10.8% and 32.3% of 193.0 mW, on the routed netlists of the first routed layout (commit `48475c8`) | `make power-shares` | met on that layout |
| Scan shift through every chain | passes | tile 1 chain, top 16 chains on the routed netlists | `make scan-shift` | met |
| Cells, tile / top | about 28,000 / 16,000 | 44,581 / 90,580 routed (fill, taps and decaps aside) | sign-off `size`, `make check-cell-mix` | over the estimate |

`TILES` is 12, the smallest accepted count, since the whole unit is already
about 555,000 placed cells against the estimate of 350,000. Fourteen tiles
raised the rate from 773 to only 790 in a trial, so the rate was not
limited by triangle engines (`runs/rate.rst`).

## RTL freeze

The RTL is frozen at commit `bc1c9dc`, the last change to its logic. After
the top's clock tree, setup missed by 271.3 ps on paths that ran from the
east tiles' results across the spine into the stack unit in one cycle
(`runs/top_clock.rst`). Each row's collector now takes its results into
arrival registers first, as the partition budget in the specification
assumes, and the stack unit sees every result a cycle later; the result
calendar counts that cycle. The bench passes (15 of 15 items), the rate
is 876 items a kilocycle, and the bench covers 100% of the RTL's lines and
99.9% of its branches at the top, as the command's coverage check counts
them (`build/logs/signoff_rtl_s5.log`). The tile's RTL is unchanged since
commit `d58e767`. Later RTL changes need a reason from a report, a review
or a failing test.

An earlier change touched assertions only. The gate-level bench failed
from random starts on assertions whose disable term was a registered
reset that itself starts random. Each assertion is now also held off
until the reset has been sampled at two edges in a row, recorded in a
queue that synthesis does not read, and both levels' synthesized netlists
were byte-identical before and after.

## What is open

The pending list is `signoff/pending`. In short:

- The top's current layout reaches GDS with its detailed route stopped
  after seven passes (39,966, 11,997, 9,460, 2,482, 1,630, 1,474 and 1,291
  violations). From the fourth pass on, three quarters of what was left sat
  at the two collector corners at the first tile column, where the
  collectors' wires turn north through the 19 um corridor between the east
  stack bank and the tile. Its whole sign-off run fails there on routing,
  DRC and LVS (83 shorts), and on setup (-146.2 ps, the first tiles'
  results into the collectors' arrival registers), hold (-17.5 ps at FF,
  13 endpoints), slew (1,237 pins, the dispatcher's hit-data bus the
  worst at 707 ps) and clock-path slew (76.0 ps at TT, 19 pins).
- A floorplan with that corridor twice as wide (tiles 19.44 um further
  east) reads TNS -0.26 ns and -4.2 ps hold after its global-route stage,
  with two endpoints, the first north tile into the north collector, at
  -104.2 and -64.0 ps. It is not yet routed.
- Holding back tracks at the corners by the global router's region
  adjustments is not usable: the router's capacities wrap (GRT-0113,
  GRT-0114).
- A second detailed route on a routed top database stops in its first
  pass with DRT-1231 (a pin with no access point), with or without
  `-no_pin_access`, so the top's detailed route must run in one session.
- The SRAM clock pins hang on the nearest register leaf after the tree and
  are not part of the leaf balance. After the global-route stage with the
  clock buffers kept they arrive 30 to 124 ps after the registers' median
  (`stack2` the latest), and the stack banks have little slack on either
  side. The hold misses on the routed layout are into the `hit` SRAM's
  write data.
- The top's static drop passes on the current layout (1.84%), and summed
  with the tile's it is 2.03% against 3%. M5 straps at 5.4 um, which
  OpenROAD's grid analysis had put forward for the older layout, cost the
  global-route stage 18 ps of setup and 15 ns of TNS, and are not taken.
  Flat timing and the own clock-slew check have not been run on the
  current layout; scan shift, the cell mix and the power shares (idle
  10.8%, partial 32.3%) passed on the first routed layout's netlists.
- Mutants: the top catches 25 of 30, and the five left are equivalent at
  the ports (`runs/mutants.rst`). The command's check, run again with its
  version 1.6d at commits `bc1c9dc` and `d1de7cf`, gives the same.
- The triangle latency is 65 cycles against 60. Three schedules on the one
  multiply-add were tried and none reaches 60 (`runs/tri_latency.rst`).
- `make signoff` has not been run from a clean checkout.
- Both levels are well above their cell estimates.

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
Icarus, KLayout's Python module, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs, is

    make ci

It runs the model's own checks, the bench, mutants and coverage through
`signoff run signoff/rtu_top.toml --only lock,design,bench,mutants,coverage`,
the tile through scan stitching with its floorplan and chain check, the
early sign-off of both levels (the top's against views of the placed
tile), and the latency check, and ends with a line `N passed, M failed`.
Other targets:

| Target | Does |
|---|---|
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at each level, and every own check (hours) |
| `make tile-gds`, `make top-gds` | A level through synthesis, floorplan, grid, placement (and at the top its bus drops), scan, clock tree, routing, ECO and GDS |
| `make tile-views` | The routed tile's abstract LEF and Liberty at SS, TT and FF, one corner a session |
| `make tile-place`, `make top-place` | A level through placement only |
| `make top-spine` | The top through its bus drops after placement |
| `make top-groute`, `make top-route` | The top through its global route and repairs, and through its detailed route and fill |
| `make cases` | Regenerate `tests/cases/` from the model |
| `make pictures` | The layout pictures in `runs/`, and the top's detailed-route violations over its placement |
| `make check-cell-mix` | SLVT share and gated flops of both routed levels |
| `make check-four-state` | No control output unknown after reset, in Icarus (about 15 minutes) |
| `make scan-shift`, `make power-shares` | Gate-level scan shift through every chain, and idle and partial-load power shares |
| `make flat-timing`, `make clock-slew`, `make ir-sum` | Flat timing across both levels, clock-path slew, and the summed IR drop |

`build/` holds every result and is not committed. A stage is redone when the
content of its inputs changes.
