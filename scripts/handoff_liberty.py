#!/usr/bin/env python3
# ==============================================================================
# handoff_liberty.py    Drop a timing view's arcs from a pin to itself
# ==============================================================================

# write_timing_model gives a generated clock on an output port (clk_pix_out)
# a clocked arc from that port to itself. Other readers refuse a related pin
# that is an output, so those arcs are removed. The arrival they held is
# reported by the views session instead.

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')

path = sys.argv[1]
with open(path) as liberty:
    lines = liberty.readlines()

kept = []
group = []
depth = 0
pin = None
removed = 0
for line in lines:
    if group:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            related = [match.group(1) for text in group if (match := RELATED.match(text))]
            if related == [pin]:
                removed += 1
            else:
                kept.extend(group)
            group = []
        continue
    if match := PIN.match(line):
        pin = match.group(1)
    if TIMING.match(line):
        group = [line]
        depth = line.count("{") - line.count("}")
        continue
    kept.append(line)

if group:
    sys.exit(f"FAIL: {path} ends inside a timing group")
with open(path, "w") as liberty:
    liberty.writelines(kept)
print(f"{path}: {removed} arcs from a pin to itself removed")
