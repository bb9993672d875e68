Triangle latency against the 60-cycle limit
===========================================

The specification limits a triangle result to 60 cycles after its first
beat, at one triangle every 48 cycles on one FP32 multiply-add with a
four-cycle latency. The triangle engine's schedule gives 65 cycles
(``TRI_LATENCY`` in ``rtu_pkg``), with ``TRI_GAP`` at 60. We tried three
different ways to reach 60 and none did, so the item stays open in
``signoff/pending`` under ``tile_latency``, which ``checks/tile_latency.py``
reports::

  PASS NODE_LATENCY = 28 cycles, limit 28
  FAIL TRI_LATENCY = 65 cycles, limit 60

Attempts
--------

===  ==============================================  ===========  =================
No.  Schedule                                        First issue  Best latency
===  ==============================================  ===========  =================
1    The specification's 46 operations, modulo       cycle 2      65 (found),
     schedule searched with z3 and by hand                        60 to 64 not found
2    Distance scaled once (``T = Sz * T3``) and the  cycle 2      63 at best
     results as ``t0 + t0 * e``, two operations                   (bound), z3 unsat
     after the seed instead of three                              at 60 to 64
3    As 2, with time and permutation moved into the  cycle 1      62 at best
     first sideband half                                          (bound), z3 unsat
                                                                  at 60
===  ==============================================  ===========  =================

All 46 operations must fall on different issue slots modulo 48, so at most
two slots of the 48-cycle frame may stay empty. Around the determinant the
schedule needs work that neither feeds it nor waits for it. The first
formulation has the three scaled depths for that and reaches 65 with the
last issue at slot 61. The second removes them, so at least four slots
next to the determinant go empty and two of them must fall past slot 50,
which puts the last issue at 59 or later (63 cycles). Moving the first
issue to cycle 1 saves one cycle more (62). The z3 runs encode the slot,
dependency and residue constraints as a satisfiability problem, and found
no schedule with the last issue at 56 in either case.

The limit is reachable only with fewer operations on the multiply-add (for
example a separate adder for the determinant), which departs from the
one-unit engine of the specification, or with a longer triangle interval,
which lowers the triangle rate. We kept the 65-cycle schedule. The top's
timers and the tile's assertions use the package constants, so every run
checks the fixed latency of 65 exactly.
