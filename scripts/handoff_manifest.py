#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Hand-off copies of the views and their manifest
# =============================================================================

import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ("cce_partition", "cce_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


# -----------------------------------------------------------------------------
# Views of one level
# -----------------------------------------------------------------------------
def level_views(level, layout):
    views = layout / level / ("views" if level == "cce_top" else "abstract")
    table = [
        ("gds", None, f"{level}.gds", layout / level / "final.gds"),
        ("netlist", None, f"{level}.v", layout / level / "final.v"),
        ("spef", list(CORNERS), f"{level}.spef", layout / level / "final.spef"),
        ("lef", None, f"{level}.lef", views / f"{level}.lef"),
    ]
    for corner in CORNERS:
        table.append(("liberty", corner, f"{level}_{corner}.lib", views / f"{level}_{corner}.lib"))
    for mode in MODES:
        table.append(("sdc", mode, f"{level}_{mode}.sdc", Path("constraints") / f"{level}_{mode}.sdc"))
    return table


# -----------------------------------------------------------------------------
# Content checks
# -----------------------------------------------------------------------------
# Each view is opened far enough to show that it is the level's own and, for
# Liberty, the corner's own.
def head(path, size=1 << 16):
    with open(path, "rb") as file:
        return file.read(size).decode("latin-1")


def content_fault(kind, corner, level, path):
    if kind == "gds":
        with open(path, "rb") as file:
            if file.read(4) != b"\x00\x06\x00\x02":
                return "no GDSII header record"
        return None
    if kind == "lef":
        if not re.search(rf"^MACRO {level}\s*$", head(path), re.M):
            return f"no MACRO {level}"
        return None
    if kind == "liberty":
        text = head(path)
        if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
            return f"no library {level}_{corner}"
        with open(path, encoding="latin-1") as file:
            if not any(re.search(rf'cell \("?{level}"?\)', line) for line in file):
                return f"no cell {level}"
        return None
    if kind == "netlist":
        with open(path, encoding="latin-1") as file:
            if not any(re.match(rf"module {level}\b", line) for line in file):
                return f"no module {level}"
        return None
    if kind == "spef":
        if not re.search(rf'^\*DESIGN "{level}"', head(path), re.M):
            return f'no *DESIGN "{level}"'
        return None
    if kind == "sdc":
        if "create_clock" not in head(path):
            return "no create_clock"
        return None
    return f"unknown view {kind}"


# -----------------------------------------------------------------------------
# Pins inside closed layers
# -----------------------------------------------------------------------------
# A LEF obstruction wider and taller than the 3 um kept as drawn at the edge
# is a closed layer, and a pin inside one cannot be reached from outside.
# Such signal pins are counted and listed as a finding of the hand-off.
def enclosed_pins(path):
    pins, closed, supplies = [], {}, set()
    section, name, layer = None, None, None
    with open(path, encoding="latin-1") as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section, name = "pin", words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "pin" and words[1:2] == [name]:
                section = None
            elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section:
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pins.append((name, layer, box))
                elif box[2] - box[0] > 3 and box[3] - box[1] > 3:
                    closed.setdefault(layer, []).append(box)
    names = set()
    for name, layer, (x0, y0, x1, y1) in pins:
        if name in supplies:
            continue
        for a, b, c, d in closed.get(layer, []):
            if a <= x0 and b <= y0 and c >= x1 and d >= y1:
                names.add(name)
                break
    return sorted(names)


# -----------------------------------------------------------------------------
# Stage of a layout file
# -----------------------------------------------------------------------------
# The stage that writes each view in this repository's rules, named by its log
# in the level's logs/ folder; --stage names another for one revision.
def default_stage(level, kind, corner):
    if kind == "gds":
        return "gds"
    if kind in ("netlist", "spef"):
        return "finish"
    if level == "cce_top" and kind == "lef":
        return "views_notch"
    session = "views" if level == "cce_top" else "abstract"
    return f"{session}_{corner if kind == 'liberty' else 'SS'}"


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


# -----------------------------------------------------------------------------
# Extraction corners
# -----------------------------------------------------------------------------
# The flow extracts once. That serves every corner only while the kit's rules
# hold a single RC model, so any other count stops the hand-off.
def rc_models(rules):
    match = re.search(r"^DensityRate\s+(\d+)", rules.read_text(), re.M)
    if not match:
        raise ValueError(f"{rules}: no DensityRate line")
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="copy the hand-off views and write their manifest")
    parser.add_argument("--build", required=True, type=Path, help="build folder of the base revision")
    parser.add_argument("--out", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--rules", required=True, type=Path, help="extraction rules of the kit")
    parser.add_argument("--revision", action="append", choices=("base", "eco"), required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="REVISION/LEVEL/VIEW=STAGE",
                        help="stage log of a view that another stage writes in that revision")
    arguments = parser.parse_args()

    stages = dict(item.split("=", 1) for item in arguments.stage)

    faults = []
    findings = []
    copies = []
    manifest_path = arguments.out / "manifest"
    if manifest_path.exists():
        manifest_path.unlink()

    models = rc_models(arguments.rules)
    if models != 1:
        faults.append(f"{arguments.rules}: {models} RC models; write one SPEF per corner")

    status = git("status", "--porcelain", "--untracked-files=no").splitlines()
    manifest = {
        "design": "Hibonite-CCE",
        "commit": git("rev-parse", "HEAD").strip(),
        "tree": "clean" if not status else f"modified ({len(status)} tracked files differ from the commit)",
        "written": utc(datetime.datetime.now().timestamp()),
        "build": str(arguments.build.resolve()),
        "extraction": {
            "rules": str(arguments.rules),
            "rc_models": models,
            "note": "the kit's extraction rules hold one RC model, so each level has one SPEF, "
                    "extracted once, and it serves the SS, TT and FF corners alike",
        },
        "revisions": {},
        "files": [],
    }

    for revision in arguments.revision:
        layout = arguments.build / "eco" if revision == "eco" else arguments.build
        record = {"layout": str(layout)}
        if revision == "eco":
            record["patches"] = {str(patch): sha256(patch) for patch in sorted(Path("eco").glob("*.patch"))}
            if not record["patches"]:
                faults.append("eco: no patch in eco/")
        manifest["revisions"][revision] = record

        for level in LEVELS:
            for kind, corner, name, source in level_views(level, layout):
                if not source.is_file():
                    faults.append(f"{revision} {level}: missing {kind} view {source}")
                    continue
                fault = content_fault(kind, corner if kind == "liberty" else None, level, source)
                if fault:
                    faults.append(f"{revision} {level}: {source}: {fault}")
                    continue

                entry = {
                    "path": f"{revision}/{level}/{name}",
                    "revision": revision,
                    "level": level,
                    "view": kind,
                    "source": str(source),
                }
                if isinstance(corner, list):
                    entry["corners"] = corner
                elif kind == "sdc":
                    entry["mode"] = corner
                elif corner:
                    entry["corner"] = corner

                if kind == "sdc":
                    entry["stage"] = "committed constraints"
                    entry["blob"] = git("rev-parse", f"HEAD:{source}").strip()
                    entry["modified"] = bool(git("status", "--porcelain", "--", str(source)).strip())
                else:
                    stage = stages.get(f"{revision}/{level}/{kind}", default_stage(level, kind, corner))
                    log = layout / level / "logs" / f"{stage}.log"
                    if not log.is_file():
                        faults.append(f"{revision} {level}: no log {log} of the stage that writes {source}")
                        continue
                    entry["stage"] = stage
                    entry["log"] = str(log)
                    entry["log_closed"] = utc(log.stat().st_mtime)
                    entry["written"] = utc(source.stat().st_mtime)

                if kind == "lef":
                    enclosed = enclosed_pins(source)
                    entry["pins_in_closed_layers"] = len(enclosed)
                    if enclosed:
                        findings.append(f"{revision} {level}: {len(enclosed)} pins of the LEF lie inside closed "
                                        f"layers and cannot be reached from outside, {enclosed[0]} among them")

                copies.append((source, entry))

    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        print(f"handoff: {len(faults)} faults, nothing copied and no manifest written", file=sys.stderr)
        return 1

    # A view already in place with its source's size and time is kept.
    for source, entry in copies:
        target = arguments.out / entry["path"]
        target.parent.mkdir(parents=True, exist_ok=True)
        same = target.exists() and target.stat().st_size == source.stat().st_size \
            and target.stat().st_mtime == source.stat().st_mtime
        if not same:
            shutil.copy2(source, target)
        entry["bytes"] = target.stat().st_size
        entry["sha256"] = sha256(target)
        manifest["files"].append(entry)

    manifest["findings"] = findings
    for finding in findings:
        print(f"handoff: finding: {finding}")
    manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff: {len(manifest['files'])} files of {', '.join(arguments.revision)} in {arguments.out}, "
          f"commit {manifest['commit'][:7]} ({manifest['tree']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
