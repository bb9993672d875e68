# Olivewood-RTU

Olivewood-RTU is the motion-blur ray traversal unit of a GPU ray-tracing
core. It keeps 256 rays in flight, fetches four-wide BVH nodes and
motion-blurred triangles from the L0 cache, and returns the closest hit of
each ray. The top level (`rtu_top`) holds ray state, stacks and hit records
in eight SRAMs and dispatches items to twelve hardened tiles (`rtu_tile`),
each with a node engine and a watertight triangle engine on one FP32 fused
multiply-add. It is built in ASAP7 for 800 MHz with our own Yosys and
OpenROAD flow.

![Placed top level of the flow of commit 8ab3a90, drawn by flow/scripts/picture.py as make pictures does): two rows of six tiles along the spine, SRAMs in the west region, both stack banks of each half facing west, the collectors' corridor 38.9 um wide](runs/layout_top.png)

The design is **not signed off**. The RTL is frozen (see below). The tile
is built by `make` to GDS and its whole `signoff run` ends in
**SIGNOFF PASS** (26 checks passed, at commit `e696f46`). The top's last
whole `signoff run --record` (commit `ce4adb1`, log
`build/logs/signoff_top_s10.log`) was made on the flow before the
collectors' corridor was widened, with its detailed route stopped after
seven passes and 1,291 violations left, and ended in **SIGNOFF FAIL** with
20 checks passed. Setup missed by 146.2 ps at SS and hold by 17.5 ps at
FF; routing (34 of 38 rule items), DRC (7 of 10 judged deck items) and
LVS (83 shorts) failed at the two collector corners where the route
stalled; 1,237 pins were over the slew limit and 19 clock pins over the
clock-slew limit. The static drop passed (1.84%, and 2.03% summed with the
tile). The ir and record checks failed only on pending rows that no miss
stood behind any more (removed since), and levels failed because the run
was made in a second checkout with no run of the tile in its build folder.

The flow of commit `8ab3a90` stands the tiles 19.44 um further
east, which doubles the corridor between the east stack bank and the first
tile column to 38.9 um (commit `fd9a57a`). Its detailed route left 38,515,
9,919, 8,032, 1,870, 1,335, 1,297, 1,270 and 1,232 violations after eight
passes, against 39,966 to 1,291 after seven on the narrow corridor, and it
was stopped there: 1,231 of the 1,232 lie in two boxes 9 um wide west of
the first tile column's corners, where the collector fences meet the
tiles (`runs/drc_map_top.png`). The corridor's width is therefore not what
limits the route. At that corner the fence holds its registers in its top
5 um and the logic that drives them stands against the fence's edge
outside it, 61 to 93% of each 4 um bin. That layout, filled by hand with
the route stage's own fill steps, went through the ECO stage (passed on),
the final stage (setup -113.9 ps at SS, TNS -10.1 ns, hold -7.6 ps) and
GDS; it has had no whole `signoff run`. `make` at this commit would route
on past the eighth pass, so it does not rebuild this exact layout
(`runs/top_route.rst`).

The top's ECO stage now repairs slew, capacitance, setup and hold on the
extracted layout and routes the touched nets again, still only on a clean
route. Its repair, run on the narrow corridor's layout, took setup from
-146.2 to -49.2 ps (estimated) and the slew and capacitance misses from
1,246 to 193. A detailed route on a routed top no longer stopped at once
with DRT-1231 once the fillers were removed, but with the corner cells
moved and 1,637 nets taken up its first pass worked over the whole die at
the pace of a first route, so an ECO's route is likely to cost about as
much as the route itself. The spine stage now clears both corners of
cells with placement blockages while it legalises (commit `a7f366d`); on
that placement the global-route stage reads setup -30.0 ps (TNS -0.065 ns)
and hold -2.6 ps with no overflow, against -104.2 ps, -0.26 ns and -4.2 ps
without. It is not yet routed.

![Detailed-route violations after eight passes (red) over the placed top of commit 8ab3a90, drawn by flow/scripts/drc_map.py: all but one sit at the first tile column's two corners](runs/drc_map_top.png)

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
are from the narrow corridor's layout (`make top-gds` at commit `ce4adb1`,
the route stopped by hand after seven passes and its last pass's database
filled by the route stage's steps; `make` at that commit routes on past
seven passes, so it does not rebuild this exact layout) and the command's
whole run on it with `--record` at commit `ce4adb1` (log
`build/logs/signoff_top_s10.log`), and from the wider corridor's layout,
built the same way at commit `8ab3a90` with its route stopped after eight
passes, through its final stage, `make flat-timing` and `make clock-slew`
(logs `build/logs/flat_timing_s11.log` and `build/logs/clock_slew_s11.log`);
the first routed layout's figures are from commits `117735a` and `8ca5cca`
(log `build/logs/signoff_top_s8.log`, `runs/top_route.rst`). Global-route
figures are from `make top-groute` on the flow of commit `5fd93e6`, run
from synthesis, the M5 strap trial from `make top-groute` on commit
`5b0fd6a` with the M5 straps at 5.4 um, the wider corridor's from `make
top-groute` on commit `42a4d9d` with its two settings, and the corner
pockets' from `make top-gds` on the branch that became commit `a7f366d`.
CI passed in a fresh clone with an empty HOME at commit `7440125` (5
passed, 0 failed, the triangle latency open). Runs are named in `runs/`.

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
| Top setup and hold | no negative slack | sign-off: -146.2 ps setup at SS (TNS -17.1 ns, 626 endpoints), -17.5 ps hold at FF (13 endpoints), on the narrow corridor's layout routed for seven passes (commit `ce4adb1`); final stage on the wider corridor's eighth pass: -113.9 ps setup (TNS -10.1 ns), -7.6 ps hold (commit `8ab3a90`) | top sign-off run, final stage, `runs/top_route.rst` | open |
| Top routing | no overflow, no violation | wider corridor: 1,232 violations after eight detailed passes, all but one at the first tile column's corners (commit `8ab3a90`); narrow corridor: 1,291 after seven, and in sign-off routing 34 of 38 items, DRC 7 of 10 judged items and LVS (83 shorts) fail (commit `ce4adb1`) | top sign-off run, `runs/top_route.rst` | open |
| Top slew, capacitance and clock checks | within the limits | 1,237 pins over 320 ps slew at SS (worst 707 ps), clock-path slew 76.0 ps at TT (19 pins); capacitance and port-register skew pass (commit `ce4adb1`) | top sign-off run | open |
| Flat timing across the hierarchy | no negative slack | func setup -118.3 ps at SS (TNS -10.5 ns), hold -23.0 ps at SS and -7.6 ps at FF; shift hold -12.3 ps at FF (wider corridor's eighth pass, commit `8ab3a90`) | `make flat-timing` | open |
| Clock-path slew, tile / top | at most 60 ps | 52.0 ps at SS / 209.4 ps at SS (315 of 25,032 pins over, the trunk's second repeater input the worst; current flow's eighth pass, commit `8ab3a90`) | `make clock-slew` on the routed layouts, sign-off | met (tile), open (top) |
| SLVT share, tile / top | at most 25% | 0.7% / 2.5% (routed; top: wider corridor's eighth pass, commit `8ab3a90`) | `make check-cell-mix` | met |
| Gated flops, tile / top | at least 90% | 99.0% / 98.0% (routed; top: wider corridor's eighth pass, commit `8ab3a90`) | `make check-cell-mix` | met |
| Static IR drop, tile / top / sum | 1.0% / 2.0% / 3% | 0.19% / 1.84% / 2.03% (first routed layout: 2.98% and 3.16%) | tile sign-off run; top sign-off run at commit `ce4adb1`; `checks/ir_sum.py` on both runs' reports | met |
| Power at TT, full load, tile / whole unit | no limit set | 10.54 mW / 212.7 mW | tile sign-off run, top run of power at commit `48475c8` | recorded |
| Idle and partial-load power | at most 15% and 40% of full load | 13.3% and 34.1% of 178.8 mW of standard-cell power at TT (197.1 mW with the SRAMs), on the wider corridor's eighth-pass netlists (commit `8ab3a90`, log `build/logs/power_shares_s11.log`) | `make power-shares` | met on that layout |
| Scan shift through every chain | passes | tile 1 chain, top 16 chains on the routed netlists (top: wider corridor's eighth pass, commit `8ab3a90`) | `make scan-shift` | met |
| Cells, tile / top | about 28,000 / 16,000 | 44,581 / 91,059 routed (fill, taps and decaps aside; top: wider corridor's eighth pass) | sign-off `size`, `make check-cell-mix` | over the estimate |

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

- The top's detailed route stalls at the first tile column's two corners,
  where the collector fences meet the tiles: 1,232 violations after eight
  passes on the wider corridor, all but one in two boxes 9 um wide there.
  Doubling the corridor beside them did not move them. The last whole
  sign-off run (narrow corridor, commit `ce4adb1`) fails there on
  routing, DRC and LVS (83 shorts), and on setup (-146.2 ps, the first
  tiles' results into the collectors' arrival registers), hold (-17.5 ps
  at FF, 13 endpoints), slew (1,237 pins, the dispatcher's hit-data bus the
  worst at 707 ps) and clock-path slew (76.0 ps at TT, 19 pins). The
  wider corridor's layout has had no whole sign-off run.
- At the corners the placer packs the collector registers into the
  fence's top 5 um and the logic that drives them against the fence's edge
  outside it. The spine stage now clears the corners (commit `a7f366d`),
  judged at the global route only; its detailed route is the next step.
- Holding back tracks at the corners by the global router's region
  adjustments is not usable: the router's capacities wrap (GRT-0113,
  GRT-0114).
- A detailed route on the eighth pass's layout, with the corner cells
  moved and 1,637 nets taken up, worked over the whole die in its first
  pass at the pace of a first route (half of it in 17 minutes), so an
  ECO's route on the top is likely to cost about as much as the route.
  The ECO stage's repair has been run on a routed layout, its route part
  not yet.
- The first tile's results into each collector's arrival registers are the
  worst setup paths on the wider corridor (-113.9 ps at the final stage).
  The top's clock-path slew fails on the routed layout at the trunk's
  repeaters and tap leaf buffers (209.4 ps at SS, 315 pins).
- The SRAM clock pins hang on the nearest register leaf after the tree and
  are not part of the leaf balance. After the global-route stage with the
  clock buffers kept they arrive 30 to 124 ps after the registers' median
  (`stack2` the latest), and the stack banks have little slack on either
  side. The hold misses on the narrow corridor's routed layout are into
  the `hit` SRAM's write data, and the worst on the current one into the
  `stack1` SRAM.
- The top's static drop passes on the narrow corridor's layout (1.84%), and summed
  with the tile's it is 2.03% against 3%. M5 straps at 5.4 um, which
  OpenROAD's grid analysis had put forward for the older layout, cost the
  global-route stage 18 ps of setup and 15 ns of TNS, and are not taken.
  Scan shift (16 chains) and the cell mix (SLVT 2.5%, gated flops 98.0%)
  pass on the wider corridor's eighth-pass netlists (commit `8ab3a90`,
  logs `build/logs/scan_shift_s11.log` and `build/logs/cell_mix_s11.log`),
  and so do the power shares (idle 13.3%, partial 34.1%, log
  `build/logs/power_shares_s11.log`).
- Mutants: the top catches 25 of 30, and the five left are equivalent at
  the ports (`runs/mutants.rst`). The command's check, run again with its
  version 1.6d at commits `bc1c9dc`, `d1de7cf` and `8ab3a90`, gives the
  same.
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
