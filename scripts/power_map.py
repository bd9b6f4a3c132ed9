#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
STATEMENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DEF_ESCAPE = re.compile(r"\\(.)")

HELP = """\
Power density map of a level's own cells, two sign-off runs side by side on one colour
scale. Each run is read from its power/instances.tsv and layout/final.def, with
report.json for the sums. Each instance's power (internal, switching and leakage) is
spread over its placed box in proportion to the overlap with each bin, and the map shows
the power of each bin divided by its area in W/mm2. The bins split the die into equal
columns and rows of about --step um.

SRAMs (the LEF's CLASS BLOCK masters other than --partition) are drawn as outlines, and so
are the partitions, whose power is not in the level's instances.tsv: they are hatched and
labelled with power_mw of the report given with --partition-report.

The run fails (exit 1, lines starting with FAIL) on a missing or unreadable file, a line of
instances.tsv that cannot be read, an instance of instances.tsv that the DEF lacks or the
reverse, an unplaced component, a partition with power of its own in instances.tsv, a master without a SIZE in the LEF files, or summed power
that differs from report.json's internal, switching and leakage power by more than 0.01 mW.
"""


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def read_sizes(lefs):
    sizes, blocks = {}, set()
    for lef in lefs:
        macro = None
        for line in read_text(lef).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, blocks


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise Failure(f"{path}: header is not {' '.join(TSV_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TSV_HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} fields of {len(TSV_HEADER)}")
        try:
            internal, switching, leakage, total = (float(v) for v in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: power is not a number: {line}")
        if abs(internal + switching + leakage - total) * 1e3 > TOLERANCE_MW:
            raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
        if fields[0] in instances:
            raise Failure(f"{path}:{number}: {fields[0]} appears twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path}: no UNITS, rectangular DIEAREA or COMPONENTS section")
    units = float(units.group(1))
    keepouts = set()
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for box in re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            keepouts.add(tuple(float(v) / units for v in box))
    components = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = STATEMENT.match(statement.strip())
        if not match:
            raise Failure(f"{path}: component not understood: {statement.strip()[:100]}")
        name = DEF_ESCAPE.sub(r"\1", match.group(1))
        place = PLACEMENT.search(match.group(3))
        if not place:
            raise Failure(f"{path}: {name} is not placed")
        components[name] = (match.group(2), float(place.group(1)) / units,
                            float(place.group(2)) / units, place.group(3))
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: {len(components)} distinct components of {section.group(1)}")
    return tuple(float(v) / units for v in die.groups()), components, sorted(keepouts)


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
        return {key: float(figures[key]) for key in
                ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figures ({error})")


def placed_box(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        raise Failure(f"no SIZE in the LEF files for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def spread(grid, edges_x, edges_y, box, power):
    x0, y0, x1, y1 = box
    columns = range(max(np.searchsorted(edges_x, x0, "right") - 1, 0),
                    min(np.searchsorted(edges_x, x1, "left"), len(edges_x) - 1))
    rows = range(max(np.searchsorted(edges_y, y0, "right") - 1, 0),
                 min(np.searchsorted(edges_y, y1, "left"), len(edges_y) - 1))
    area = (x1 - x0) * (y1 - y0)
    for row in rows:
        overlap_y = min(y1, edges_y[row + 1]) - max(y0, edges_y[row])
        for column in columns:
            overlap_x = min(x1, edges_x[column + 1]) - max(x0, edges_x[column])
            grid[row, column] += power * overlap_x * overlap_y / area


def load_run(run, sizes, blocks, partitions, step):
    instances = read_instances(run / "power" / "instances.tsv")
    die, components, keepouts = read_def(run / "layout" / "final.def")
    figures = read_figures(run / "report.json")

    missing = sorted(set(instances) - set(components))
    if missing:
        raise Failure(f"{run}: {len(missing)} instances of instances.tsv not in the DEF, "
                      f"first {missing[0]}")
    unpowered = sorted(set(components) - set(instances))
    if unpowered:
        raise Failure(f"{run}: {len(unpowered)} DEF components without a line in instances.tsv, "
                      f"first {unpowered[0]}")
    for name, (cell, *_) in instances.items():
        if components[name][0] != cell:
            raise Failure(f"{run}: {name} is {cell} in instances.tsv and {components[name][0]} in the DEF")

    # sums against the report
    sums = [1e3 * math.fsum(parts[i] for parts in instances.values()) for i in (1, 2, 3)]
    for label, value in zip(("internal", "switching", "leakage"), sums):
        reported = figures[f"{label}_power_mw"]
        if abs(value - reported) > TOLERANCE_MW:
            raise Failure(f"{run}: {label} power of instances.tsv {value:.4f} mW, "
                          f"report.json {reported:.4f} mW")
    own_mw = math.fsum(sums)
    reported = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    if abs(own_mw - reported) > TOLERANCE_MW:
        raise Failure(f"{run}: power of instances.tsv {own_mw:.4f} mW, report.json {reported:.4f} mW")

    columns = max(1, round((die[2] - die[0]) / step))
    rows = max(1, round((die[3] - die[1]) / step))
    edges_x = np.linspace(die[0], die[2], columns + 1)
    edges_y = np.linspace(die[1], die[3], rows + 1)
    grid = np.zeros((rows, columns))
    macros = []
    sram_mw = 0.0
    for name, (cell, internal, switching, leakage) in instances.items():
        master = components[name][0]
        box = placed_box(components[name], sizes)
        power = internal + switching + leakage
        if master in partitions and power != 0.0:
            raise Failure(f"{run}: partition {name} has power in instances.tsv, which its hatching would hide")
        if master in blocks:
            macros.append((name, master, box, master in partitions))
            if master not in partitions:
                sram_mw += 1e3 * power
        if power > 0.0:
            spread(grid, edges_x, edges_y, box, power)
    if not math.isclose(grid.sum() * 1e3, own_mw, rel_tol=1e-6, abs_tol=1e-6):
        raise Failure(f"{run}: {grid.sum() * 1e3:.4f} mW on the map of {own_mw:.4f} mW; "
                      "a cell lies outside the die")
    bin_mm2 = (edges_x[1] - edges_x[0]) * (edges_y[1] - edges_y[0]) * 1e-6
    return {"die": die, "keepouts": keepouts, "density": grid / bin_mm2, "macros": sorted(macros),
            "own_mw": own_mw, "sram_mw": sram_mw, "power_mw": figures["power_mw"],
            "bin": (edges_x[1] - edges_x[0], edges_y[1] - edges_y[0])}


def draw(maps, labels, partition_mw, scale, args):
    width_in = args.width / args.dpi
    figure, axes = plt.subplots(1, len(maps), figsize=(width_in, width_in * 0.56), dpi=args.dpi,
                                squeeze=False, layout="constrained")
    image = None
    for axis, data, label, partition in zip(axes[0], maps, labels, partition_mw):
        die = data["die"]
        image = axis.imshow(data["density"], origin="lower", cmap="inferno", vmin=0.0, vmax=scale,
                            extent=(die[0], die[2], die[1], die[3]), interpolation="nearest")
        for name, master, (x0, y0, x1, y1), is_partition in data["macros"]:
            if is_partition:
                axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="0.6", edgecolor="white",
                                         hatch="//", linewidth=0.8))
                text = name if partition is None else f"{name}\n{partition:.2f} mW"
                axis.text((x0 + x1) / 2, (y0 + y1) / 2, text, ha="center", va="center", fontsize=9,
                          bbox={"facecolor": "white", "edgecolor": "none", "alpha": 0.85})
            else:
                axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="cyan",
                                         linewidth=0.8))
        for x0, y0, x1, y1 in data["keepouts"]:
            axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white",
                                     linestyle="--", linewidth=0.9))
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_title(f"{label}: {data['own_mw']:.1f} mW in the top's own cells, "
                       f"{data['sram_mw']:.1f} mW of it in the SRAMs\n"
                       f"{data['power_mw']:.1f} mW with the partitions and fixed SRAM figures", fontsize=10)
        axis.set_xlabel("x (um)", fontsize=8)
        axis.set_ylabel("y (um)", fontsize=8)
        axis.tick_params(labelsize=7)
    bar = figure.colorbar(image, ax=axes[0].tolist(), shrink=0.9, extend="max" if args.cap else "neither")
    bar.set_label("power density (W/mm²)", fontsize=9)
    bar.ax.tick_params(labelsize=8)
    step_x, step_y = maps[0]["bin"]
    figure.suptitle(f"{args.level}: power density of its own cells at the virus load", fontsize=11)
    figure.get_layout_engine().set(h_pad=0.08)
    figure.supxlabel(f"Bins of {step_x:.2f} x {step_y:.2f} um, each cell's power spread over its placed box. "
                     "SRAMs in cyan, the keep-out dashed, partitions hatched with their own sign-off power.",
                     fontsize=8)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(args.out, dpi=args.dpi)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", type=Path, action="append", required=True, help="sign-off run folder")
    parser.add_argument("--label", action="append", required=True, help="title of each run, in order")
    parser.add_argument("--partition-report", type=Path, action="append", default=[],
                        help="report.json of each run's partition, in order")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--level", required=True)
    parser.add_argument("--step", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--cap", type=float, help="top of the colour scale in W/mm2 (default the hottest bin)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--dpi", type=int, default=100)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if len(args.label) != len(args.run) or args.partition_report and len(args.partition_report) != len(args.run):
        parser.error("give one --label, and one --partition-report or none, for each --run")

    try:
        sizes, blocks = read_sizes(args.lef)
        missing = [master for master in args.partition if master not in blocks]
        if missing:
            raise Failure(f"no CLASS BLOCK master {' '.join(missing)} in the LEF files")
        maps = [load_run(run, sizes, blocks, set(args.partition), args.step) for run in args.run]
        partition_mw = [read_figures(report)["power_mw"] for report in args.partition_report]
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    partition_mw += [None] * (len(maps) - len(partition_mw))

    hottest = max(data["density"].max() for data in maps)
    scale = args.cap if args.cap else hottest
    for run, label, data, partition in zip(args.run, args.label, maps, partition_mw):
        share = f", partition {partition:.2f} mW" if partition is not None else ""
        print(f"{label}: {run} {data['own_mw']:.3f} mW in own cells, {data['sram_mw']:.3f} mW in SRAMs, "
              f"{data['power_mw']:.3f} mW in all{share}, hottest bin {data['density'].max():.2f} W/mm2")
    draw(maps, args.label, partition_mw, scale, args)
    print(f"PASS: {args.out}, colour scale 0 to {scale:.2f} W/mm2, hottest bin {hottest:.2f} W/mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
