Sustained rate at full load
===========================

The specification asks for at least 850 fill items a kilocycle over the
full-load window of the bench's ``workload`` run, with a triangle share of
15% to 25%. The first complete RTL gave 773 at an 18% share::

  NOTE: full load from cycle 613 to 15037: 11143 items (2050 triangles) in 14424 cycles
  FIGURE items_per_kcycle 773
  FIGURE tri_share_pct 18

Cause
-----

A trial with 14 tiles gave 790, so triangle engines were not the limit.
The L0 request stream was not either: about 109 fetches waited on each
port, and the fill ports were refused only while their buffers held two
complete items. The dispatcher was the limit. In the 14,424-cycle window it
started items in 77.3% of its cycles, spent 10.0% on other SRAM work (431
hit writes, 503 completion reads, 503 intake writes) and could start
nothing in 12.8%. Counted by row, the lost starts were:

=================================  ======  ======
Cause                              Row 0   Row 1
=================================  ======  ======
Result calendar                    1,031   1,045
Other row chosen                   822     782
SRAM operation took the cycle      745     797
No triangle engine free            710     600
=================================  ======  ======

The calendar losses were all clashes between node and triangle results on
one stack bank. The two latencies differ by an odd number of cycles, so
with a full spine the two kinds of result land in alternate cycles.

Fix
---

============================================================  ==========
Change                                                        Rate after
============================================================  ==========
Item starts go ahead of completion reads and intake writes,   803
and a triangle prefers an engine exactly at its interval
A stack-mode triangle's pop writes the lowered depth, so its  848
result needs no stack bank and no calendar entry
Hit writes also use free dispatcher cycles, in slot order     852
Completion reads and intake writes go first after 31 cycles   865
(63 gave 873 but let finished rays pile up in one half)
============================================================  ==========

The final window has 2.2% idle dispatcher cycles and 11.4% other SRAM
work. What remains is mostly the SRAM work that each ray needs. The cost
was 5,800 cells at the top (37,524 to 43,347), mostly the write data
selection of each stack bank. The unit now takes rays more slowly while
it is busy (256 slots busy at cycle 7,975 instead of 613), though the whole
run ends sooner (25,771 cycles against 27,877). No timing run was made on
the new dispatcher paths before the top's next placement.

With the collectors' arrival registers (commit ``bc1c9dc``), which make
every result reach the stack unit a cycle later, the same run gave 876
items a kilocycle at a 19% triangle share over a full-load window from
14,636 to 17,076 ns, and the whole run ended at cycle 25,657
(``build/logs/signoff_rtl_s5.log``). Why the later result raised the rate
was not analysed.
