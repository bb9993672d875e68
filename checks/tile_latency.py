#!/usr/bin/env python3
"""Hold the tile's fixed latencies in rtl/rtu_pkg.sv to the specification's limits."""
import re
import sys

LIMITS = {"NODE_LATENCY": 28, "TRI_LATENCY": 60}

path = sys.argv[1] if len(sys.argv) > 1 else "rtl/rtu_pkg.sv"
text = open(path).read()
failed = 0
for name, limit in LIMITS.items():
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        print(f"FAIL {name}: not found in {path}")
        failed += 1
        continue
    value = int(found.group(1))
    verdict = "PASS" if value <= limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {name} = {value} cycles, limit {limit}")
print(f"{len(LIMITS) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
