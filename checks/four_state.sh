#!/usr/bin/env bash
# Four-state simulation of rtu_top in Icarus: no control output unknown after reset
# Usage: checks/four_state.sh [replacement.sv ...], each replacing the RTL file of the same name
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

work=${FOUR_STATE_DIR:-build/checks/four_state}
rm -rf "$work"
mkdir -p "$work"

# sources, with replacements
files=$(tclsh flow/scripts/rtl_files.tcl rtu_top) || { echo "FAIL four_state: no file list"; exit 1; }
sources=()
for file in $files rtl/sram/*.sv; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  [ -f "$file" ] || { echo "FAIL four_state: $file missing"; exit 1; }
  sources+=("$file")
done

# Icarus 13 cannot compile the RTL as written (member selects on arrays of packed
# structs, named struct patterns, implication in properties), so Yosys elaborates
# it first. Only proc and bwmuxmap run, so every X stays, and an if on an unknown
# condition gives X rather than the else branch.
if ! yosys -q -l "$work/elaborate.log" -p "read_slang --top rtu_top --ignore-assertions ${sources[*]}; hierarchy -check -top rtu_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/rtu_top_rtl.v" > /dev/null 2>&1; then
  tail -20 "$work/elaborate.log"
  echo "FAIL four_state: elaboration error, see $work/elaborate.log"
  exit 1
fi

# compile
if ! timeout 1800 iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" rtl/rtu_pkg.sv "$work/rtu_top_rtl.v" checks/four_state_tb.sv > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "FAIL four_state: compile error, see $work/compile.log"
  exit 1
fi

# simulate
timeout 900 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log"
if [ $status -ne 0 ]; then
  echo "FAIL four_state: vvp exit $status, see $work/sim.log"
  exit 1
fi
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/sim.log")
if [ "$summary" != "11 passed, 0 failed" ]; then
  [ -n "$summary" ] || echo "FAIL four_state: no summary in $work/sim.log"
  exit 1
fi
