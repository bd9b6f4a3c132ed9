#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np


def read_drops(path, net, supply):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - voltage if net == "VDD" else voltage)
    return names, np.array(xs), np.array(ys), 1000.0 * np.array(drops)


def binned_worst(xs, ys, drops, step):
    columns = int(np.ceil(xs.max() / step)) + 1
    rows = int(np.ceil(ys.max() / step)) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in zip(xs, ys, drops):
        row, column = int(y // step), int(x // step)
        if np.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off output folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, help="the level's share of the drop in percent")
    parser.add_argument("--step", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--box", type=float, nargs=4, action="append", default=[],
                        help="outline to draw, x0 y0 x1 y1 in um")
    parser.add_argument("--keepout-def", type=Path,
                        help="DEF whose placement blockages are drawn as outlines, the keep-out")
    parser.add_argument("--block", action="append", default=[],
                        help="pattern of the instances fed at one point, drawn as squares with their drop")
    args = parser.parse_args()
    if args.keepout_def:
        text = args.keepout_def.read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        found = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not found:
            raise SystemExit(f"{args.keepout_def}: no placement blockage")
        args.box += [[float(v) / units for v in box] for box in found]

    figure, axes = plt.subplots(1, 2, figsize=(8.0, 4.6), dpi=90)
    for axis, net in zip(axes, ("VDD", "VSS")):
        names, xs, ys, drops = read_drops(args.run / "ir" / f"{net}.voltage.csv", net, args.supply)
        blocks = [i for i, name in enumerate(names) if any(re.fullmatch(p, name) for p in args.block)]
        cells = np.ones(len(names), dtype=bool)
        cells[blocks] = False
        grid = binned_worst(xs[cells], ys[cells], drops[cells], args.step)
        worst = int(np.argmax(drops))
        percent = 100.0 * drops[worst] / 1000.0 / args.supply
        top = max(1000.0 * args.supply * args.limit / 100.0 if args.limit else 0.0, drops.max())
        image = axis.imshow(grid, origin="lower", cmap="inferno", vmin=0.0, vmax=top,
                            extent=(0, grid.shape[1] * args.step, 0, grid.shape[0] * args.step))
        for i in blocks:
            axis.scatter(xs[i], ys[i], c=[drops[i]], cmap="inferno", vmin=0.0, vmax=top, marker="s",
                         s=60, edgecolors="white", linewidths=0.6)
            axis.annotate(f"{drops[i]:.1f}", (xs[i], ys[i]), xytext=(0, 7), textcoords="offset points",
                          ha="center", fontsize=7)
        for x0, y0, x1, y1 in args.box:
            axis.plot([x0, x1, x1, x0, x0], [y0, y0, y1, y1, y0], color="cyan", linewidth=0.8)
        axis.plot(xs[worst], ys[worst], marker="x", color="cyan", markersize=8)
        axis.set_title(f"{net}: worst {drops[worst]:.1f} mV ({percent:.2f}%)\nat ({xs[worst]:.1f}, {ys[worst]:.1f}) um",
                       fontsize=9)
        axis.set_xlabel("x (um)", fontsize=8)
        axis.set_ylabel("y (um)", fontsize=8)
        axis.tick_params(labelsize=7)
        bar = figure.colorbar(image, ax=axis, shrink=0.8)
        bar.set_label("drop (mV)", fontsize=8)
        bar.ax.tick_params(labelsize=7)
    share = f", share {args.limit}%" if args.limit else ""
    figure.suptitle(f"{args.level} static IR drop {args.label}{share}", fontsize=10)
    figure.tight_layout()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(args.out)


if __name__ == "__main__":
    main()
