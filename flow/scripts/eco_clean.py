#!/usr/bin/env python3
# ==============================================================================
# eco_clean.py    Whether an ECO pass's routed result needs another pass
# ==============================================================================

import sys
from pathlib import Path

# Margins against the sign-off's own extraction, which has read a routed top
# within a few tens of picoseconds of the ECO's
SETUP_MARGIN_NS = 0.05
HOLD_MARGIN_NS  = 0.02


def main():
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"eco_clean: no figures {path}, the pass runs")
        return 2

    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition("\t")
        try:
            figures[name] = float(value)
        except ValueError:
            print(f"eco_clean: unread line in {path}: {line!r}, the pass runs")
            return 2

    needed = ["slew violations", "capacitance violations", "DRC markers"]
    setup = [name for name in figures if name.startswith("setup ")]
    hold = [name for name in figures if name.startswith("hold ")]
    if not setup or not hold or any(name not in figures for name in needed):
        print(f"eco_clean: {path} lacks a figure, the pass runs")
        return 2

    short = [f"{name} {figures[name]:+.4f} ns" for name in setup if figures[name] < SETUP_MARGIN_NS]
    short += [f"{name} {figures[name]:+.4f} ns" for name in hold if figures[name] < HOLD_MARGIN_NS]
    short += [f"{name} {figures[name]:.0f}" for name in needed if figures[name] > 0]
    if short:
        print(f"eco_clean: {path.name} leaves {', '.join(short)}, the pass runs")
        return 1
    print(f"eco_clean: {path.name} leaves nothing to repair, the pass takes its input as it is")
    return 0


if __name__ == "__main__":
    sys.exit(main())
