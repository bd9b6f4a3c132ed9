#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# "1.6334 % (at most 1.8), 11.4 mV at output559 (130.464, 2.43)"
DROP = re.compile(r"^(\d+(?:\.\d+)?) %")


def level_drops(path, top, rails):
    failures = []
    drops = {}
    if not Path(path).is_file():
        return drops, [f"{path} is missing"]
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return drops, [f"{path} cannot be read: {error}"]
    if not isinstance(report, dict):
        return drops, [f"{path} is not a sign-off report"]
    if report.get("top") != top:
        failures.append(f"{path} signs off {report.get('top')}, not {top}")

    ir = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if not isinstance(ir, dict):
        return drops, failures + [f"{path} has no IR drop check"]
    if ir.get("status") not in ("pass", "fail"):
        failures.append(f"{path}: the IR drop check ended as {ir.get('status')}")
    items = {item.get("name"): item for item in ir.get("items", []) if isinstance(item, dict)}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            failures.append(f"{path} has no drop/{rail}")
            continue
        text = str(item.get("text", ""))
        match = DROP.match(text)
        if not match:
            failures.append(f"{path}: drop/{rail} unparsed: '{text}'")
            continue
        drops[rail] = float(match.group(1))
    return drops, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--rail", action="append", required=True, help="a supply net, such as VDD")
    parser.add_argument("--factor", type=float, required=True, help="power over the virus power")
    parser.add_argument("--limit", type=float, required=True, help="block limit in percent of the supply")
    args = parser.parse_args()

    partition, failures = level_drops(args.partition, "pme_slice", args.rail)
    top, top_failures = level_drops(args.top, "pme", args.rail)
    failures += top_failures

    # the two levels' drops add along the path from bump to cell, and the drop is linear in current
    for rail in args.rail:
        if rail not in partition or rail not in top:
            continue
        block = args.factor * (partition[rail] + top[rail])
        print(f"ir-block: {rail} {args.factor:g} x ({partition[rail]:g} + {top[rail]:g}) = {block:.4f}% "
              f"(at most {args.limit:g}%)")
        if round(block, 6) > args.limit:
            failures.append(f"{rail} block drop {block:.4f}% over {args.limit:g}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"ir-block: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
