Top clock tree
==============

The top's clock must reach twelve tile clock pins spread over 800 um of
spine, each early by the tile's own insertion delay, and about 10,000 top
registers, nearly all in the west region. These runs compared the tree
builder's own tree with a trunk along the spine. They were made on the
top's placement against tile views written from the tile's clock-tree
stage with estimated parasitics (insertion delay 279 ps at SS, the middle
of the view's minimum and maximum clock-tree paths), and all figures are
mean register arrivals at SS on estimated parasitics.

Stock tree
----------

The tree builder put the root of the register tree at the middle of its
sinks and reached them over an average of 942 um of wire::

  [INFO CTS-0098] Clock net "clk"
  [INFO CTS-0099]  Sinks 568
  [INFO CTS-0101]  Average sink wire length 941.97 um
  [INFO CTS-0102]  Path depth 7 - 8

The registers' mean arrival was 867 ps. With the tiles' insertion delay
taken into account, the tree builder then balanced the tiles against the
registers with 318 to 485 delay buffers, and the mean rose to 1,183 to
1,256 ps. After that tree, and before any repair, setup read -1,978 ps and
hold -590 ps.

Trunk
-----

``flow/scripts/clock_trunk.tcl`` builds a chain of BUFx16f repeaters along
the spine. Tap 0 in the west region drives the top's registers and taps 1
to 6 each drive the two tiles of one column, so that a tile's pin can run
early without moving the registers around it. The tree builder then grows
a subtree below each tap only, and the taps are balanced with BUFx4 ahead
of their drivers. A tile counts as one register clocked at its pin's
arrival plus its insertion delay.

Before balancing, the taps stood at (ps, tiles as pin plus 279)::

  tap arrivals: 0 780.0 1 630.5 2 733.9 3 837.0 4 940.1 5 1043.2 6 1138.7

Each hop of 131 um along the spine costs about 100 ps on M5 estimates, so
the farthest tile pin is reached at about 860 ps, and with its insertion
delay it sets the arrival that the rest is balanced to. The registers'
mean after balancing is about 1,140 to 1,250 ps, no better than the stock
tree, but the taps share the trunk up to their split, and the tiles and
registers are balanced by construction.

What limits it
--------------

The clock latency at the top is set by 850 um of resistive trunk from the
west port and by the tile's own 279 ps. A trunk on wide M6 tracks, or fed
at the middle of the spine from a dedicated track, would cut the first
part. These were not tried in this pass.

With the routed tile's clock pin
--------------------------------

The views above still had the tile's clock port driving its own root wire,
and the tile's clock pin read 199 fF. With views of the tile after the port
buffer (1.46 fF, insertion 279 ps) the taps stood before and after
balancing at::

  tap arrivals: 0 669.7 1 559.8 2 628.4 3 696.8 4 765.2 5 833.6 6 890.7
  tap arrivals: 0 915.5 1 899.8 2 919.3 3 914.5 4 909.8 5 905.0 6 912.6

so each hop costs about 70 ps, and the registers' mean arrival is 959 ps.
``axi_clk``'s balance first stopped at 24 single buffers, 700 ps against
959, and now takes several at once (965 ps against 959).

After this tree the top's repair did not close. Setup stood at -199 ps at
a clock gate's enable (``_72744_/ENA``), since the gates sit near the root
of their branch and see the clock well ahead of the registers that drive
their enables. Hold repair reached the flow's cap of 20% new buffers
(17,473, RSZ-0060) with -116 ps left at ``ray0.u_macro/wd_in[8]``. The
stage stopped there, so the top has not been routed in this pass. Both
point at the same cause, a latency near 1 ns with 5% derates on every
branch below the trunk. The next attempt should cut the latency first
(wide M6 trunk, the tap 0 tree built on its own before the tiles are
balanced to it) and move the top's gates to the leaves of the register
tree.

Taps for the registers of each column
-------------------------------------

A run of the clock-tree stage this pass (log kept as
``build/exp/top_cts_coltaps.log``) ran on a new placement against the
routed tile's views (insertion 255 ps). Before any repair the registers'
arrivals spread from 429 ps (``dispatcher.hit_data[160]``) to 1,249 ps
(``g_row[1].collector.payload_n_q[32]``), and setup read -1,050 ps at a
clock gate's enable. The spine's pipeline registers sit beside the tiles,
so tap 0 had grown one tree over the whole die to reach them. That run was
stopped in setup repair.

``clock_trunk.tcl`` now gives each column a tap for the top's registers
that lie in it, besides the tap for its two tiles. Three faults of the
balance step showed up in the runs that followed, each stopped after the
balance and before repair:

- The step read register arrivals from the arrival library's list and
  counted none under the taps of columns 2 to 6, which stayed at 515 to
  810 ps. It now times every register and tile pin of each tap at its pin.
- The tree builder's net repair cloned heavily loaded tap drivers
  (``clone_1_clk_tap_1``), and the clones hung on the trunk ahead of the
  delay chain, so their registers kept the early arrival (429 ps against
  a tap mean near 1 ns). The step now delays every driver of a tap, each
  with a chain of its own, and traces registers through the clones.
- Each round raises the latest tap by one buffer, since the tolerance
  (15 ps) lies below one buffer's delay (about 26 ps), so the eight rounds
  climb about 40 ps. This is still open.

With the first two fixed, the thirteen taps stood before and after
balancing at::

  tap arrivals: 0 406.9 1 508.8 2 515.0 3 628.9 4 719.2 5 766.8 6 809.7 7 530.0 8 648.9 9 726.6 10 840.3 11 907.9 12 984.9
  tap arrivals: 0 1012.7 1 1015.3 2 1021.0 3 1012.3 4 1026.4 5 1023.5 6 1018.6 7 1012.5 8 1009.6 9 1015.4 10 1027.5 11 1023.3 12 1025.4

where taps 0 to 6 hold 6,335, 2,793, 137, 42, 329, 46 and 84 registers and
taps 7 to 12 the tiles, and ``axi_clk`` was brought to 1,014 ps against
1,015 ps.

The tap means now agree, but the spread inside each tap does not close.
Register arrivals at SS still run from 512 ps
(``g_row[1].spine.work_valid[5]``) to 1,354 ps
(``dispatcher.hit_data[24]``), and before repair setup read -1,957 ps and
hold -377 ps on estimated parasitics. The worst setup paths end at clock
gates' enables. A gate is clocked near the top of its branch, its enable
is launched from registers at the bottom of others, its setup time at SS
is 212 ps, and a cloned gate sits at the middle of its registers, up to
486 ps of unbuffered wire from its enable logic. The gates are cloned in
20 um bands across the whole width of the top, so a clone's registers can
lie hundreds of microns apart and its subtree is much deeper than its
neighbours'. Clustering the clones' registers by distance in both
directions, and balancing the gated subtrees of each tap against each
other, is the next step.

The latest register of that run, ``dispatcher.hit_data[24]`` at 1,354 ps
(2,444 ps in the next cycle's capture), hangs directly on
``clone_1__73010_``, a copy of a clock gate that the resizer made after the
tree was built. It has no subtree of its own, so its output alone takes
250 ps at SS into all its registers, besides a tap delay chain of its own.
Another run without ``-repair_clock_nets`` on the tree builder gave the
same tap arrivals, skew (842 ps) and slacks, so these copies come from a
later net repair in the stage. Keeping clock gates and tap drivers from
being copied after the tree, or building trees below the copies, comes
before any change to the clustering. The top has no clock-tree database
from this pass.

Gate groups, locked gates and leaf balance
------------------------------------------

Probes this pass (``build/exp/cts_probe6A.log`` to ``cts_probe10``) counted
instances named ``clone_*`` around each step of the stage: none before the
tree builder, 25 after it (15 clock gates and 10 tap drivers), and no more
after the standalone net repair. So the copies come from the tree builder
itself, not from the later repair as said above. It copies a gate whose
net has an edge longer than its maximum wire length and puts the far loads
on the copy, whose new net is on no ``-clk_nets`` list and gets no tree.
It leaves fixed cells alone. Three other tries did not serve:

- ``set_dont_touch`` on the gates stops the tree builder outright
  (ODB-0370, it may not disconnect the gate's ``CLK``).
- A second ``clock_tree_synthesis`` on the copies' nets stops on CTS-0065
  (its delay table is built for the first call).
- Giving the tree builder only the taps and ``axi_clk`` left every gated
  net without a tree: registers spread from 290 to 982 ps before the tap
  balance.

With the gates and trunk cells locked around the tree builder no copy was
made, but a gate then stayed where the placer had put it, next to its
enable logic, and clocked registers up to 560 um away (``_72999_``, enable
at x = 125 um, registers from 121 to 681 um): 285 to 1,030 ps inside the
taps before the balance. ``clock_trunk.tcl`` now also regroups each gate
and its stage copies by halving their registers along the longer side
until a group holds at most 24 registers within 50 um of half-perimeter
(``gate_span``), and stands each group's gate at the middle of its
registers (236 more gates, 353 gate families). After the tree, a leaf
balance times every leaf net (the last net ahead of registers or a tile
pin) at SS and puts BUFx4 ahead of the early ones' loads up to the 99th
percentile of all leaves. The tap balance's target is now fixed at the
first round's latest tap.

Register and tile arrivals at SS on estimated parasitics, from the run of
the stage with these changes (``build/exp/top_cts10/cts.log``):

==========================  ========  ========  ======  ======  ========
Point                       min (ps)  p1        median  p99     max
==========================  ========  ========  ======  ======  ========
after the tree              307       319       404     670     833
after the leaf balance      856       857       869     891     942
==========================  ========  ========  ======  ======  ========

After the tap balance, and before the leaf balance, the thirteen taps'
means lay between 819.7 and 840.7 ps. The leaf balance took 2,644 buffers over two rounds (1,659 of 1,763
leaves early). ``axi_clk`` was then brought to 868 ps against 871 ps.

The stage then ran to its end through ``make top-cts`` at commit
``01676ba`` (2,934 s, ``build/rtu_top/cts.log``). Its placement is the
one made in the previous pass by running the placement stage's script
outside make, against the same tile views, grid and scripts, none of
which had changed since; make's placement stamp was rewritten to those
inputs and the database dated after it, so make started from scan. Net repair added 678
buffers; the first setup repair took the worst slack from -607.6 to
-232.4 ps (2,821 endpoints still failing), hold repair added 13,978
buffers (5,524 endpoints, worst -194.5 ps at ``ray0.u_macro/wd_in[90]``),
and the second rounds added 322 more. At the end, on estimated
parasitics: setup -271.3 ps (TNS -358,610 ps), hold +6.4 ps, utilization
56.5%.

What limits the top's setup
---------------------------

The failing endpoints after the stage (``build/exp/top_ends_cts.txt``,
from ``build/exp/top_paths.tcl`` on ``cts.odb``) fall in three groups:

=====================  =========  ===========================================
Endpoints              Count      Worst
=====================  =========  ===========================================
SRAM inputs            696        -271.3 ps, ``hit.u_macro/wd_in[66]``
clock-gate enables     454        -253.7 ps, ``_72999__group14/ENA``
register inputs        1,721      -216.8 ps, ``intake.free_q[119]/D``
=====================  =========  ===========================================

The worst path of each group starts at a tile of the east column
(``g_row[1].g_tile[5].tile/tri_valid``, clocked at its pin at 634 ps and
out at 1,084 ps) and crosses the whole spine without a register: the
collector ORs the row's valids and fields (``arrive_node``,
``arrive_tri``, the slot and payload), and the stack unit, the hit SRAM's
write data, the intake's free list and the gates of the collector's own
registers use them in the same cycle. About 560 ps of that path is wire
and repeaters along 700 um of spine, ahead of 400 to 600 ps of logic.
With ideal clocks at placement these paths met; with the tree they lose
the early clock that the tile pin had (the pin now runs 236 ps ahead of
the registers, against 270 assumed), 35 ps of uncertainty, and about 60
ps of derate on the launch and capture branches below their split at
``clk_trunk_0``.

Neither the tree nor repair can recover 270 ps on these paths. A register
stage for each row's results beside the tiles would, at one cycle more
from a tile's result to the stack unit; that changes the top's RTL and
its reference model, and has not been made.

Clock tree on the fenced placement
----------------------------------

``make top-cts`` at commit ``709bd78`` (2,313 s, ``build/rtu_top/cts.log``)
ran on the placement with spine drops and collector fences. Hold repair
may now use the kit's HB delay cells, and the top's west pins stand four
tracks apart:

=========================  ================  ================
Figure                     ``01676ba``       ``709bd78``
=========================  ================  ================
Taps after balance (ps)    819.7 to 840.7    817.5 to 839.1
Leaf balance buffers       2,644             3,622
Hold cells                 13,978 + 322      8,086 + 94
Setup at the end (ps)      -271.3            -503.6
Setup TNS (ps)             -358,610          -83,888
Hold at the end (ps)       +6.4              +6.8
=========================  ================  ================

Of the hold cells, 8,009 are HB4xp67, about 127 ps each at SS. The worst
setup path now ends at a collector arrival register, from a tile of the
first column through the row's OR, and its last net carries 100 fF from
an INVx11 with a slew of 2,084 ps at the register, which the stage's net
repair had not buffered; that alone costs 690 ps of wire and a setup time
of 223 ps. The other misses lie between -275 and -170 ps, on the same
kind of path and inside the stack unit. The routing stage repairs nets
and setup again on global-route parasitics.
