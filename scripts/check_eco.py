#!/usr/bin/env python3
# =============================================================================
# check_eco.py
# ECO size targets from the frozen check's figures
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

NEEDED = ("cells_added", "cells_resized", "cells_moved", "cells_removed", "placed_cells")


def main():
    parser = argparse.ArgumentParser(description="cells added, resized and moved by an ECO against its targets")
    parser.add_argument("--report", required=True, type=Path, help="report.json of the ECO's sign-off run")
    parser.add_argument("--max-changed", type=int, default=300, help="cells added or resized")
    parser.add_argument("--max-moved-percent", type=float, default=1.0, help="cells moved, in percent of the cells")
    arguments = parser.parse_args()

    try:
        report = json.loads(arguments.report.read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL eco targets: cannot read {arguments.report}: {error}")
        return 1
    missing = [name for name in NEEDED if not isinstance(figures.get(name), (int, float))]
    if missing:
        print(f"FAIL eco targets: {arguments.report} has no figure {', '.join(missing)}")
        return 1

    changed = figures["cells_added"] + figures["cells_resized"]
    moved = 100.0 * figures["cells_moved"] / figures["placed_cells"]
    rows = [
        ("cells added or resized", f"{changed:.0f}", f"{arguments.max_changed}", changed <= arguments.max_changed),
        ("cells moved", f"{moved:.3f}%", f"{arguments.max_moved_percent}%", moved <= arguments.max_moved_percent),
    ]
    print(f"{report.get('name', '?')}: {figures['cells_added']:.0f} added, {figures['cells_resized']:.0f} resized, "
          f"{figures['cells_removed']:.0f} removed, {figures['cells_moved']:.0f} moved of {figures['placed_cells']:.0f}")
    for name, value, limit, passed in rows:
        print(f"{'PASS' if passed else 'FAIL'} {name:24s} {value:>10s}  limit {limit}")
    passed = all(row[3] for row in rows)
    print(f"{'PASS' if passed else 'FAIL'} eco targets")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
