First synthesis and placement of both levels
============================================

This record covers the first netlists and placements of ``rtu_tile`` and
``rtu_top``, the cell counts that set ``TILES``, and the timing at the slow
corner after placement. Timing is the func SDC at SS with SDFH scan flops,
clock gates, 5% derates and 35 ps uncertainty, with ideal clocks.

Cell counts and TILES
---------------------

=================================  ========  ========
Netlist                            Tile      Top
=================================  ========  ========
First synthesis                    41,384    62,210
After the top's area rework        41,290    37,524
Placed (with port and repair       41,271    49,660
buffers)
Planned                            28,000    16,000
=================================  ========  ========

The tile is larger than planned because each of the two plane evaluators
carries an exact 36-bit product and a 40-bit directed add (about 5,400
cells each), the node setup has directed FP32 subtraction and
multiplication (6,900), and the triangle engine with its multiply-add and
two register-file contexts is about 18,300. Twelve tiles and the top make
about 533,000 synthesized cells and 545,000 placed, against the estimate
of 350,000. ``TILES`` is therefore 12, the smallest accepted count. A trial
with 14 tiles on the bench's workload gave 790 items a kilocycle against
773 with 12, so more tiles would add area without curing the rate.

The top's first synthesis (60,907 cells at the time of the rework) was
over the sign-off size limit of 48,000. Moving each ray's depth and mode
into its stack word, deriving the hit flag from the reserved primitive id,
keeping only the non-zero part of beat 1 in the fill buffers and ORing the
collectors' buses brought it to 37,415 without removing a function.

Tile
----

The first placement mapped logic to LVT and RVT, and ABC chose 70% RVT.
It missed by 92.6 ps. Mapping to LVT only and leaving SLVT to repair gave
-41.6 ps on three endpoints, within the placement goal of -62 ps::

  Startpoint: u_tri.u_fma.s1_subtract$_DFFE_PP_
  Endpoint: u_tri.u_fma.s2_leading_zeros[1]$_DFFE_PP_
    57.8   57.8 v u_tri.u_fma.s1_subtract$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  ...
    36.5 1232.7 v _73303_/Y (OA211x2_ASAP7_75t_SL)
        -41.6   slack (VIOLATED)
  L      41017 cells  99.4%
  SL       247 cells   0.6%

The path runs from the effective-subtract flag through the 76-bit add of
stage 2 into the leading-zero count, about 36 cells deep. Anticipating the
leading zeros or counting them in stage 3 will close it before the clock
tree. The next paths, from stage 3 into the register file, have +9.4 ps.
Utilization is 58.4% and 99.0% of the flops are behind clock gates.

Top
---

The top places at 917.1 by 302.4 um (3.03:1). Its first placement had 55%
utilization and +9.3 ps of worst slack, from the ``hit_valid`` register to
its east pin across the die, but only 76.3% of its flops behind clock
gates. Of the 2,265 ungated flops, 1,280 were per-slot flags in
``rtu_slot_state`` written as whole vectors every cycle. Yosys's
``clockgate`` also leaves a flop ungated when it has both a synchronous
reset and an enable, so those flags now load under one enable per slot,
with the reset folded into the enable and the data. After that change and
the dispatcher rework of ``runs/rate.rst``::

  flops 10080, behind clock gates 9867 (97.9%)
  tns max 0.00
  wns max 0.00
  worst slack max 8.01

Before repair the worst slack was -257.8 ps on 904 endpoints, all from a
stack unit's result slot bit (the bank select) through the 256-bit stack
word merge into the stack SRAM's write data, about 27 cells deep. Repair
closed it, mostly with 428 threshold swaps, and it is the first path to
watch once the clock tree is in. The top has 44,353 cells after synthesis
and 59,385 placed, with 0.7% SLVT and 55.4% utilization.

Checks
------

``flow/check_floorplan.tcl`` passes on both placed databases, and failed
with two FAIL lines on a copy of a placed tile with one SDFH turned back
into a plain flop and ``node_valid`` moved to the spine edge.
``signoff run --early`` passes lock, placement (taps), sdc, constrained and
exceptions on the placed tile. Not run: clock trees, hold repair, routing,
shift-mode timing in the flow, power and IR analysis.
