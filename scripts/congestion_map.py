#!/usr/bin/env python3
"""Map of the global route's congested gcells over a level's macros and keep-outs.

Reads the router's congestion report (one entry for each gcell whose usage exceeds its adjusted
capacity), the level's DEF for the die, the macros and the blockages, and the macros' LEF files
for their sizes. Any line of the report that is not understood stops the script with an error.
"""
import argparse
import re
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

NUMBER = r"(-?[0-9.]+)"
BBOX = re.compile(rf"\s*bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
COMMENT = re.compile(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
TYPE = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
# written by the routing step where the router left no report
CLEAR = "no gcell over the adjusted capacity"


def read_report(path):
    lines = path.read_text().splitlines()
    if lines == [CLEAR]:
        return []
    entries = []
    entry = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            if entry is not None:
                raise SystemExit(f"{path}:{number}: entry before it has no bbox")
            entry = {"direction": match.group(1)}
            continue
        if entry is None:
            raise SystemExit(f"{path}:{number}: line outside an entry: {line}")
        if line.strip().startswith("srcs:"):
            continue
        match = COMMENT.match(line)
        if match:
            entry.update(capacity=int(match.group(1)), usage=int(match.group(2)),
                         over=int(match.group(3)))
            continue
        match = BBOX.match(line)
        if match:
            if "over" not in entry:
                raise SystemExit(f"{path}:{number}: bbox before the capacity line")
            entry["box"] = tuple(float(match.group(i)) for i in range(1, 5))
            entries.append(entry)
            entry = None
            continue
        raise SystemExit(f"{path}:{number}: line not understood: {line}")
    if entry is not None:
        raise SystemExit(f"{path}: last entry has no bbox")
    return entries


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters, sizes):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        if master not in masters:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, master, float(x) / units, float(y) / units, width, height))
    blockages = set()
    section = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    if section:
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.add(tuple(float(v) / units for v in box))
    return die, macros, sorted(blockages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro master")
    parser.add_argument("--master", action="append", required=True, help="macro master to draw")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    entries = read_report(args.report)
    sizes = read_sizes(args.lef)
    missing = [m for m in args.master if m not in sizes]
    if missing:
        raise SystemExit(f"no SIZE in the LEF files for {' '.join(missing)}")
    die, macros, blockages = read_def(args.def_file, set(args.master), sizes)
    if not macros:
        raise SystemExit(f"no macro of {' '.join(args.master)} in {args.def_file}")

    figure, axis = plt.subplots(figsize=(6.0, 7.0), dpi=110)
    axis.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1.0))
    for name, master, x, y, width, height in macros:
        axis.add_patch(Rectangle((x, y), width, height, fill=True, color="0.85", lw=0))
        axis.add_patch(Rectangle((x, y), width, height, fill=False, ec="0.4", lw=0.6))
        if master == "pme_slice":
            axis.text(x + width / 2, y + height / 2, name, ha="center", va="center", fontsize=8)
    for x0, y0, x1, y1 in blockages:
        axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, ec="tab:blue", lw=0.8,
                                 hatch="//"))
    worst = max((e["over"] for e in entries), default=0)
    colormap = plt.get_cmap("autumn_r")
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        shade = colormap(entry["over"] / worst) if worst else "red"
        axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, color=shade, lw=0))
    total = sum(e["over"] for e in entries)
    axis.set_xlim(die[0] - 2, die[2] + 2)
    axis.set_ylim(die[1] - 2, die[3] + 2)
    axis.set_aspect("equal")
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    axis.set_title(f"{args.label}\n{len(entries)} gcells over the adjusted capacity, "
                   f"{total} tracks in all, at most {worst} in one", fontsize=9)
    figure.tight_layout()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(args.out)
    print(f"congestion map: {len(entries)} gcells, {total} tracks over, worst {worst}, {args.out}")


if __name__ == "__main__":
    main()
