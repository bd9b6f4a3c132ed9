#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import cell_models

# release 1.6 names its counter SRAM in the environment
SRAM_MODELS = [f"tb/sram/{os.environ.get('COUNTER_SRAM', 'fakeram_256x64')}.sv", "tb/sram/fakeram7_64x256.sv"]
BENCH = "scripts/xcheck_tb.sv"
PACKAGE = "rtl/pme_pkg.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-model", help="the flip-flop and clock gate models that the RTL instantiates")
    parser.add_argument("--netlist", action="append", default=[],
                        help="a routed netlist in place of the RTL, the partition's first")
    parser.add_argument("--kit-models", help="the kit's cell models, for netlists")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL first")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--core-period-ns", type=float, help="clk_core's period, 1.176 ns when not given")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    if args.netlist and (args.patch or not args.kit_models):
        print("FAIL: a netlist run takes --kit-models and no --patch")
        return 1
    if not args.netlist and not args.cell_model:
        print("FAIL: an RTL run takes --cell-model")
        return 1
    sources = json.loads(Path(args.design).read_text())["files"]

    # patched copy of the sources
    if args.patch:
        copy = out_dir / "rtl_copy"
        subprocess.run(["rm", "-rf", str(copy)], check=True)
        copy.mkdir()
        for source in sources:
            target = copy / source
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(Path(source).read_text())
        applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(args.patch).resolve())],
                                 capture_output=True, text=True)
        print(applied.stdout.strip())
        if applied.returncode != 0:
            print(applied.stderr.strip())
            print(f"FAIL: {args.patch} does not apply")
            return 1
        sources = [copy / source for source in sources]

    if args.netlist:
        files = [Path(PACKAGE).resolve()] + [Path(path).resolve() for path in SRAM_MODELS]
        files += cell_models(args.kit_models, out_dir / "cells")
        files += [Path(path).resolve() for path in args.netlist + [BENCH]]
    else:
        files = [Path(source).resolve() for source in sources]
        files += [Path(path).resolve() for path in SRAM_MODELS + [args.cell_model, BENCH]]
    for path in files:
        if not path.is_file():
            print(f"FAIL: {path} is missing")
            return 1
    (out_dir / "files.f").write_text("".join(f"{path}\n" for path in files))

    command = args.simulator.format(top="xcheck_tb", files=out_dir / "files.f")
    if args.core_period_ns is not None:
        command += f" +core_period_ns={args.core_period_ns}"
    log = out_dir / "sim.log"
    failures = []
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
        failures.append(f"simulation passed its {args.timeout} s limit")
    text = log.read_text(errors="replace")
    if code is not None and (code != 0 or "XCHECK DONE" not in text):
        failures.append(f"simulation ended with code {code} before its last line, see {log}")

    # verdict
    period = re.search(r"^XCHECK clk_core period (\S+) ns$", text, re.M)
    if args.core_period_ns is not None and (not period or abs(float(period.group(1)) - args.core_period_ns) > 0.0005):
        failures.append(f"the bench did not run clk_core at {args.core_period_ns} ns")
    summary = re.search(r"^XCHECK checked (\d+) samples, core outputs from (\S+) ns, "
                        r"apb outputs from (\S+) ns, (\d+) unknown$", text, re.M)
    for line in text.splitlines():
        match = re.match(r"^XCHECK unknown (\S+) (\d+) samples, first at (\S+) ns \((.*)\)$", line)
        if match:
            failures.append(f"{match.group(1)} unknown in {match.group(2)} samples, "
                            f"first at {match.group(3)} ns ({match.group(4)})")
    start = re.search(r"^XCHECK unknown before reset (\d+) samples$", text, re.M)
    if not start or int(start.group(1)) == 0:
        failures.append("no control output was unknown before the reset, so the run did not start from X")
    if summary:
        if period:
            print(f"clk_core period {period.group(1)} ns")
        print(f"{summary.group(1)} samples of 14 control outputs at clk_core falling edges and of STATUS reads, core outputs "
              f"from {summary.group(2)} ns, apb outputs from {summary.group(3)} ns, {summary.group(4)} unknown")
        if int(summary.group(1)) == 0:
            failures.append("no sample was checked")
    elif not failures:
        failures.append(f"no summary line in {log}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"xcheck: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
