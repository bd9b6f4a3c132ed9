#!/usr/bin/env python3
"""Write the design files of a speed grade of release 1.1.

A grade is release 1.1's function at another clk_core period. Its top design file is the patched
copy's (written by eco_sources.py) with the new period, and its partition design file is the
partition's with the partition bench's top files taken from the patched copy. Every bench run gets
the period by the bench's period_ns plusarg, so the bench itself is unchanged.

The files are generated at build time in the patched copy's folder and are not committed.
"""
import argparse
import json
import sys
from pathlib import Path


def regrade(design, period_ns):
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit("FAIL: the design file has no single clk_core clock")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    if any("period_ns" in run for run in design["bench"]["plusargs"]):
        raise SystemExit("FAIL: a bench run sets its own period_ns")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the patched copy's design file")
    parser.add_argument("--partition", required=True, help="the partition's design file")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--name", required=True, help="the grade's suffix, such as 1ghz")
    parser.add_argument("--partition-sources", action="store_true",
                        help="take the partition's own files from the patched copy too")
    parser.add_argument("--top-plusargs", action="store_true",
                        help="give the partition's bench the runs of the patched copy's bench")
    parser.add_argument("--macro", action="append", default=[], metavar="OLD=NEW",
                        help="a macro that the patched copy replaces, in the partition's design file")
    args = parser.parse_args()

    eco_path = Path(args.eco)
    eco = json.loads(eco_path.read_text())
    partition = json.loads(Path(args.partition).read_text())

    # the partition bench runs the whole top around u_slice0: its top files come from the patched copy
    patched = {}
    for name in eco["files"] + eco["bench"]["files"]:
        if "/src/" in name:
            patched[name.split("/src/", 1)[1]] = name
    partition["bench"]["files"] = [patched.get(name, name) for name in partition["bench"]["files"]]
    taken = {name for name in patched.values() if name in partition["bench"]["files"]}
    if not taken:
        raise SystemExit("FAIL: no patched file reached the partition's bench")
    if args.partition_sources:
        partition["files"] = [patched.get(name, name) for name in partition["files"]]
        own = {name for name in patched.values() if name in partition["files"]}
        if not own:
            raise SystemExit("FAIL: no patched file reached the partition's sources")
        print(f"grade design: partition files from the patched copy: {' '.join(sorted(own))}")

    if args.top_plusargs:
        partition["bench"]["plusargs"] = list(eco["bench"]["plusargs"])
        print("grade design: partition bench runs from the patched copy")

    # the patched copy's own design file names its macros; the partition's is not patched
    for change in args.macro:
        old, new = change.split("=")
        if old not in partition["macros"] or new not in eco["macros"]:
            raise SystemExit(f"FAIL: {old} is not the partition's macro or {new} not the patched copy's")
        partition["macros"] = [new if name == old else name for name in partition["macros"]]
        print(f"grade design: partition macro {old} replaced by {new}")

    outputs = {
        eco_path.parent / f"design_{args.name}.json": regrade(eco, args.period_ns),
        eco_path.parent / f"pme_slice_{args.name}.json": regrade(partition, args.period_ns),
    }
    for path, design in outputs.items():
        path.write_text(json.dumps(design, indent=1) + "\n")
        print(f"grade design: {path} at {args.period_ns:g} ns")
    print(f"grade design: partition bench files from the patched copy: {' '.join(sorted(taken))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
