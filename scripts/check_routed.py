#!/usr/bin/env python3
# =============================================================================
# check_routed.py
# Routed layout against router faults and listed slack misses
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def last_violation_count(log):
    counts = re.findall(r"Number of violations = (\d+)", log.read_text())
    if not counts:
        raise ValueError(f"{log}: no violation count of the router")
    return int(counts[-1])


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folder = Path(args.build) / args.level
    reports = folder / "reports"
    faults = []
    try:
        # Router faults after the last routing of the layout
        drc = last_violation_count(folder / "logs" / "detailed_route.log")
        repair_log = folder / "logs" / "routed_repair.log"
        if re.search(r"Number of violations = \d+", repair_log.read_text()):
            drc = last_violation_count(repair_log)
        keys = pending_keys(Path(args.pending))
        listed = f"{args.level}_routed_drc" in keys
        print(f"router violations: {drc}{' (listed as ' + args.level + '_routed_drc)' if drc and listed else ''}")
        if drc and not listed:
            faults.append(f"{drc} router violations, not listed as {args.level}_routed_drc")

        unrouted_text = (reports / "unrouted.rpt").read_text()
        match = re.match(r"(\d+) unrouted nets", unrouted_text)
        if not match:
            raise ValueError(f"{reports / 'unrouted.rpt'}: no count of unrouted nets")
        unrouted = int(match.group(1))
        listed = f"{args.level}_routed_unrouted" in keys
        print(f"unrouted nets: {unrouted}{' (listed as ' + args.level + '_routed_unrouted)' if unrouted and listed else ''}")
        if unrouted and not listed:
            faults.append(f"{unrouted} unrouted nets, not listed as {args.level}_routed_unrouted")

        # Global overflow that detailed routing started with
        congestion = reports / "congestion_final.rpt"
        overflow = congestion.read_text().count("violation type:")
        key = f"{args.level}_route_overflow"
        listed = key in keys
        print(f"gcell edges over capacity before detailed routing: {overflow}"
              f"{' (listed as ' + key + ')' if overflow and listed else ''}")
        if overflow and not listed:
            faults.append(f"{overflow} gcell edges over capacity, not listed as {key}")

        # Slack on the extracted layout, unless the pending list names the miss
        timing = (reports / "final_timing.rpt").read_text()
        for kind in ("setup", "hold"):
            match = re.search(rf"worst {kind} slack (-?[0-9.]+) ps", timing)
            if not match:
                raise ValueError(f"{reports / 'final_timing.rpt'}: no worst {kind} slack")
            slack = float(match.group(1))
            key = f"{args.level}_routed_{kind}"
            listed = key in keys
            print(f"worst {kind} slack: {slack:.1f} ps{' (listed as ' + key + ')' if slack < 0 and listed else ''}")
            if slack < 0 and not listed:
                faults.append(f"{kind} slack {slack:.1f} ps, not listed as {key}")
    except (OSError, ValueError) as error:
        print(f"FAIL routed {args.level}: {error}")
        return 1

    if faults:
        print(f"FAIL routed {args.level}: " + "; ".join(faults))
        return 1
    print(f"PASS routed {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
