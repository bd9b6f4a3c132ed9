#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
LEVELS = {"pme_slice": ["pme_slice"], "pme": ["pme_slice", "pme"]}
CHANGES = ("delay", "low", "high", "open")


# the kit has RVT models only, so LVT and SLVT copies are made by name
def cell_models(kit_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for name in KIT_MODELS:
        text = (Path(kit_dir) / name).read_text()
        for vt in ("R", "L", "SL"):
            target = out_dir / f"{vt}_{name}"
            target.write_text(re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{vt}", text))
            files.append(target)
    return files


# a broken copy: the D pin of one flop delayed by a register, tied or left open
def break_flop(text, flop, change):
    start = re.compile(r"^ *\S+ +" + re.escape(flop) + r" *\(", re.M)
    found = list(start.finditer(text))
    if len(found) != 1:
        return None, f"{len(found)} instances named {flop}"
    begin = found[0].start()
    end = text.index(";", begin) + 1
    instance = text[begin:end]
    pin = re.search(r"\.D\(([^()]*)\)", instance)
    clock = re.search(r"\.CLK\(([^()]*)\)", instance)
    if not pin or not clock:
        return None, f"{flop} has no D or CLK pin"
    added = ""
    if change == "delay":
        new_net = "gate_bist_delay_q"
        added = (f" wire gate_bist_delay_qn;\n wire {new_net};\n"
                 f" DFFHQNx1_ASAP7_75t_R gate_bist_delay (.CLK({clock.group(1)}),\n"
                 f"    .D({pin.group(1)}),\n    .QN(gate_bist_delay_qn));\n"
                 f" INVx1_ASAP7_75t_R gate_bist_delay_inv (.A(gate_bist_delay_qn),\n    .Y({new_net}));\n")
    else:
        new_net = {"low": "1'b0", "high": "1'b1", "open": ""}[change]
    instance = instance[:pin.start(1)] + new_net + instance[pin.end(1):]
    return text[:begin] + added + instance + text[end:], f"{flop}: D {change}, was {pin.group(1).strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--pnr-dir", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--period-ns", type=float, default=1.176, help="clk_core period of the run")
    parser.add_argument("--break-flop", nargs=2, metavar=("FLOP", "CHANGE"))
    parser.add_argument("--expect-failure", action="append", default=[],
                        help="pass only if the bench fails with this text in an error")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sources", default=".",
                        help="folder of the file list and of the paths in it, a patched copy's src for release 1.6")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.pnr_dir) / level / "6_final.v" for level in LEVELS[args.level]]
    for path in netlists:
        if not path.is_file():
            print(f"FAIL: {path} is missing")
            return 1
    netlists = [path.resolve() for path in netlists]

    # broken copy
    if args.break_flop:
        flop, change = args.break_flop
        if change not in CHANGES:
            print(f"FAIL: change {change} is not one of {', '.join(CHANGES)}")
            return 1
        edited = []
        for number, path in enumerate(netlists):
            text, note = break_flop(path.read_text(), flop, change)
            if text is not None:
                copy = out_dir / f"broken_{path.parent.name}.v"
                copy.write_text(text)
                netlists[number] = copy
                edited.append(note)
        if len(edited) != 1:
            print(f"FAIL: {flop} found in {len(edited)} netlists")
            return 1
        print(f"broken copy: {edited[0]}")

    # file list
    sources = Path(args.sources)
    listed = sources / "tb/gate" / f"{args.level}.f"
    files = [(sources / line.strip()).resolve() for line in listed.read_text().splitlines() if line.strip()]
    files[-1:-1] = cell_models(args.kit_models, out_dir / "cells") + netlists
    for path in files:
        if not path.is_file():
            print(f"FAIL: {path} is missing")
            return 1
    (out_dir / "files.f").write_text("".join(f"{path}\n" for path in files))

    # simulation
    command = args.simulator.format(top=f"{args.level}_bist_tb", files=out_dir / "files.f")
    # the bench takes the first +period_ns, so one among --plusargs overrides the period asked for
    command = shlex.split(command) + shlex.split(args.plusargs) + [f"+period_ns={args.period_ns:g}"]
    log = out_dir / "sim.log"
    failures = []
    begin = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
        failures.append(f"simulation passed its {args.timeout} s limit")
    seconds = time.monotonic() - begin
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("GATE BIST ") and not line.startswith(("GATE BIST PASS", "GATE BIST FAIL")):
            print(line[len("GATE BIST "):])
    errors = re.findall(r"^ERROR: .*GATE BIST: (.*)$", text, re.M)
    errors += re.findall(r"^FATAL: .*GATE BIST: (.*)$", text, re.M)

    # clk_core period as measured by the bench
    measured = re.search(r"^GATE BIST clk_core period ([0-9.]+) ns$", text, re.M)
    if not measured:
        errors.append("no clk_core period in the log")
    elif abs(float(measured.group(1)) - args.period_ns) > 0.0005:
        errors.append(f"clk_core ran at {measured.group(1)} ns, expected {args.period_ns:.3f} ns")
    passed = code == 0 and re.search(r"^GATE BIST PASS$", text, re.M) and not errors
    print(f"simulation {seconds:.1f} s, exit {code}, log {log}")

    # verdict
    if args.expect_failure:
        for error in dict.fromkeys(errors):
            print(f"seen: {error} ({errors.count(error)} times)" if errors.count(error) > 1 else f"seen: {error}")
        if passed:
            failures.append("the broken input passed")
        for expected in args.expect_failure:
            if not any(expected in error for error in errors):
                failures.append(f"no error names '{expected}'")
    else:
        failures += errors
        if code is not None and not passed and not errors:
            failures.append(f"simulation ended with code {code} before its verdict, see {log}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"gate bist {args.level} {out_dir.name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
