Runs
====

One row for each run that decided something. WNS and TNS are setup at SS
with ideal clocks unless the stage says otherwise. Hold, overflow and DRC
are not measured before routing.

===  =======================  ===========  =========  =========  ====  ========  ===  =============  ===========================
No.  Run                      Stage        WNS (ps)   TNS (ps)   Hold  Overflow  DRC  Area (um2)     Record
===  =======================  ===========  =========  =========  ====  ========  ===  =============  ===========================
1    tile, LVT and RVT        placement    -92.6      -282       \-    \-        \-   10,827 die     placement.rst
2    tile, LVT                placement    -41.6      -91.8      \-    \-        \-   10,827 die     placement.rst
3    top, first area          synthesis    \-         \-         \-    \-        \-   60,907 cells   placement.rst
4    top, area rework         placement    +9.3       0          \-    \-        \-   277,346 die    placement.rst
5    bench, 12 tiles          RTL          \-         \-         \-    \-        \-   773 items/kc   placement.rst
6    bench, 14 tiles (trial)  RTL          \-         \-         \-    \-        \-   790 items/kc   placement.rst
7    triangle schedules       RTL          \-         \-         \-    \-        \-   65 cycles      tri_latency.rst
8    bench, rate rework       RTL          \-         \-         \-    \-        \-   865 items/kc   rate.rst
9    top, gating and rate     placement    +8.0       0          \-    \-        \-   277,346 die    placement.rst
===  =======================  ===========  =========  =========  ====  ========  ===  =============  ===========================
