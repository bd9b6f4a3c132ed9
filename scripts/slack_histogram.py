#!/usr/bin/env python3
"""Endpoint slack by unit, from the slack facts that a sign-off timing run writes.

Sign-off's timing check leaves, for each mode and corner, a table of facts (timing/MODE/CORNER/sta.tsv)
with one 'slack' row for each endpoint: path delay side, check (setup or hold, with output
setup and output hold at the ports), a flag, slack in ns, endpoint and startpoint. This script only reads that table. It groups the endpoints by the unit that holds
them (the first level of the instance name; generated copies such as g_bank[2].u_counter count
as one unit, g_bank[*].u_counter), counts them in slack bins, and lists those under a bound with
their start points. A table without slack rows, or a row that cannot be read, fails.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BINS_PS = [-100, -50, -25, 0, 25, 50, 100, 200]


def unit_of(pin):
    if "/" not in pin:
        return "(ports)"
    parts = pin.rsplit("/", 1)[0].split(".")
    if len(parts) == 1:
        return parts[0] if parts[0].startswith("u_") else "(top level)"
    head = re.sub(r"\[\d+\]", "[*]", parts[0])
    if head.startswith("g_") and len(parts) > 2:
        return head + "." + parts[1]
    return head


def bin_label(index):
    if index == 0:
        return f"< {BINS_PS[0]}"
    if index == len(BINS_PS):
        return f">= {BINS_PS[-1]}"
    return f"{BINS_PS[index - 1]} to {BINS_PS[index]}"


def bin_of(slack_ps):
    for index, bound in enumerate(BINS_PS):
        if slack_ps < bound:
            return index
    return len(BINS_PS)


def read_slacks(path, side, check):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise SystemExit(f"FAIL: {path}:{number}: a slack row with {len(fields)} fields")
        if fields[1] != side or fields[2] not in (check, f"output {check}"):
            continue
        try:
            slack_ps = float(fields[4]) * 1000.0
        except ValueError:
            raise SystemExit(f"FAIL: {path}:{number}: slack {fields[4]!r} is no number")
        rows.append((slack_ps, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"FAIL: {path} has no {side} {check} slack rows")
    return rows


def table(rows, title):
    units = defaultdict(list)
    for slack_ps, end, start in rows:
        units[unit_of(end)].append(slack_ps)
    body = [["unit", "endpoints", "worst ps"] + [bin_label(i) for i in range(len(BINS_PS) + 1)]]
    for unit in sorted(units, key=lambda name: min(units[name])):
        counts = [0] * (len(BINS_PS) + 1)
        for slack_ps in units[unit]:
            counts[bin_of(slack_ps)] += 1
        body.append([f"``{unit}``", str(len(units[unit])), f"{min(units[unit]):+.1f}"] +
                    [str(count) if count else "." for count in counts])
    widths = [max(len(row[i]) for row in body) for i in range(len(body[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title + " (columns: slack bins in ps)", "", rule]
    for number, row in enumerate(body):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--check", default="setup", help="setup or hold")
    parser.add_argument("--below", type=float, default=0.0, help="list endpoints under this slack in ps")
    args = parser.parse_args()
    side = "max" if args.check == "setup" else "min"
    for name in args.tsv:
        path = Path(name)
        rows = read_slacks(path, side, args.check)
        title = f"{args.check} slack of {len(rows)} endpoints, {path.parent.parent.name} {path.parent.name}"
        print(table(rows, title))
        print()
        listed = sorted(row for row in rows if row[0] < args.below)
        print(f"{len(listed)} endpoints under {args.below:+.1f} ps:")
        print()
        for slack_ps, end, start in listed:
            print(f"- {slack_ps:+7.1f} ps  ``{end}`` from ``{start}`` ({unit_of(start)} to {unit_of(end)})")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
