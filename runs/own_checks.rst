Own checks: threshold mix, gating and four-state start
======================================================

Three targets are not measured by the sign-off command, so we check them
with short scripts of our own. Each was seen to fail on a bad input.

Threshold mix and gating
------------------------

``make check-cell-mix`` runs ``checks/cell_mix.tcl`` on each level's placed
database. Fill, tap and decap cells are left out, and a flop counts as
gated when its clock comes from an ICG's ``GCLK``::

  PASS rtu_tile SLVT share 0.6% (limit 25%): 247 of 41271 cells, LVT 41017, RVT 7
  PASS rtu_tile gated flops 99.0% (limit 90%): 6704 of 6769 flops behind a clock gate
  PASS rtu_top SLVT share 0.7% (limit 25%): 420 of 59385 cells, LVT 58705, RVT 260
  PASS rtu_top gated flops 97.9% (limit 90%): 9867 of 10080 flops behind a clock gate

On a scratch copy of the tile with 28,815 simple gates swapped to SLVT it
failed (``SLVT share 70.4%``, exit 1), and with no database it fails with
``cannot read database``. These are placement figures; sign-off will need
them on the routed database.

Four-state start
----------------

``make check-four-state`` runs ``checks/four_state.sh``, which holds both
resets for 16 ``clk`` cycles with every input idle and then checks for 200
cycles that no control output of ``rtu_top`` is X or Z. Icarus cannot
parse this RTL directly (its properties, a named struct pattern, and
members of unpacked arrays of structs), so Yosys elaborates the RTL first
and Icarus simulates that, with assertions left out. An ``if`` on an
unknown condition becomes a mux that gives X there, which makes the check
stricter than the RTL. On the RTL all eleven outputs pass. With the reset
of the fill buffer's ``head_full_q`` removed it failed::

  FAIL fill0_ready is x at cycle 1 after reset
  FAIL fill1_ready is x at cycle 1 after reset
  9 passed, 2 failed

The run takes about 15 minutes, nearly all of it Icarus compiling the
flattened design, so it is not in CI. A 30-minute time-out on the compile
was added after these runs and has not been run since.
