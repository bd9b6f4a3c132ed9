#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGES = ["3_place.def", "placed.def", "4_cts.def", "5_route.def", "6_final.def"]
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PARTITION = "pme_slice"


def latest_layout(folder):
    layouts = [Path(folder) / name for name in STAGES if (Path(folder) / name).is_file()]
    if not layouts:
        return None
    return max(layouts, key=lambda path: path.stat().st_mtime)


def count_cells(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != declared:
        raise ValueError(f"{path}: {len(entries)} components read, {declared} declared")
    counts = {"cells": 0, "slvt": 0, "physical": 0, "unplaced": 0, "partitions": 0}
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"{path}: unparsed component '{entry[:60]}'")
        master = fields[2]
        if master == PARTITION:
            counts["partitions"] += 1
            continue
        vt = CELL.search(master)
        if not vt:
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        if "PLACED" not in fields and "FIXED" not in fields:
            counts["unplaced"] += 1
            continue
        counts["cells"] += 1
        counts["slvt"] += vt.group(1) == "SL"
    return counts


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", help="a partition layout, or its folder for the latest one")
    parser.add_argument("--top", help="a top layout, or its folder for the latest one")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    failures = []
    results = {}
    for level, given in (("partition", args.partition), ("top", args.top)):
        if not given:
            continue
        path = latest_layout(given) if Path(given).is_dir() else Path(given)
        if path is None or not path.is_file():
            failures.append(f"{level}: no layout in {given}")
            continue
        try:
            counts = count_cells(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        results[level] = counts
        percent = share(counts["slvt"], counts["cells"])
        print(f"{level} {path}: {counts['slvt']} SLVT of {counts['cells']} placed cells, {percent:.2f}% "
              f"({counts['physical']} tap, filler and decap cells left out)")
        if counts["unplaced"]:
            failures.append(f"{level}: {counts['unplaced']} cells unplaced")
        if counts["cells"] == 0:
            failures.append(f"{level}: no placed cells")
        elif percent > args.limit:
            failures.append(f"{level}: {percent:.2f}% SLVT over the limit of {args.limit:g}%")

    # the whole block counts each placed partition
    if "partition" in results and "top" in results and results["top"]["partitions"]:
        copies = results["top"]["partitions"]
        cells = results["top"]["cells"] + copies * results["partition"]["cells"]
        slvt = results["top"]["slvt"] + copies * results["partition"]["slvt"]
        percent = share(slvt, cells)
        print(f"block with {copies} partitions: {slvt} SLVT of {cells} placed cells, {percent:.2f}%")
        if percent > args.limit:
            failures.append(f"block: {percent:.2f}% SLVT over the limit of {args.limit:g}%")
    if not results and not failures:
        failures.append("no layout given")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"slvt share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
