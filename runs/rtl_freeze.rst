RTL freeze
==========

The RTL is frozen at commit ``bc1c9dc``. Later changes need a reason from a
report, a review or a failing test, and each is listed here.

Changes after the first full placement
--------------------------------------

===========  ===========================================  ================================
Commit       Change                                       Reason
===========  ===========================================  ================================
``d58e767``  The tile's multiply-add takes its subtract   Tile placement missed setup by
             select in stage 1                            41.6 ps (``tile_backend.rst``)
\-           Assertions held off until the reset has      The gate-level bench failed from
             been sampled twice (logic unchanged,         random starts on a registered
             netlists byte-identical)                     reset that starts random
``bc1c9dc``  Each row's collector registers its results   The top missed setup by 271.3 ps
             on arrival; the stack unit and the result    after its clock tree on paths
             calendar see them a cycle later              across the spine into the stack
                                                          unit (``top_clock.rst``)
===========  ===========================================  ================================

The last change moves the collector's existing OR of the row into arrival
registers and keeps the old result registers behind them, so every result
reaches the stack unit exactly as from a tile one cycle slower. The
dispatcher's calendar positions grew by that cycle, and the top's check
that each calendar result meets its tile's result now looks one cycle back.

State at the freeze
-------------------

From ``signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants``
on commit ``bc1c9dc`` (log ``build/logs/signoff_rtl_s5.log``):

=======================  ==========================================
Item                     Result
=======================  ==========================================
Bench                    15 of 15 items pass, every record bit-exact
Rate at full load        876 items a kilocycle, 19% triangles
Lines covered            1,309 of 1,309 (100%)
Branches covered         745 of 746 (99.9%)
Mutants caught           25 of 30, control 16 of 20
=======================  ==========================================

The one branch left is the node setup's ``cond_then`` at line 104, as
before. The five surviving mutants are the five of ``mutants.rst``, and the
command still reports them open. The tile's RTL is unchanged since
``d58e767``, and its figures are those of its sign-off run.
