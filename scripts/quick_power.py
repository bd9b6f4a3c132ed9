#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = ["tb/pme_ref_pkg.sv", "tb/pme_bench_pkg.sv", "tb/pme_tb.sv"]
# release 1.6 names its counter SRAM in the environment
SRAM_MODELS = [f"tb/sram/{os.environ.get('COUNTER_SRAM', 'fakeram_256x64')}.sv", "tb/sram/fakeram7_64x256.sv"]
HARNESS = Path(__file__).resolve().parent / "quick_power_tb.sv"
TCL = Path(__file__).resolve().parent / "quick_power.tcl"

# the level's instance in the bench, the RTL files that its netlists replace and the fixed SRAM
# figures that sign-off adds
LEVELS = {
    "pme_slice": {"scope": ["quick_power_tb", "pme_tb", "dut", "u_slice0"], "replaced": ["rtl/pme_slice.sv"],
                  "sram_mw": 4 * 3.0},
    "pme": {"scope": ["quick_power_tb", "pme_tb", "dut"], "replaced": ["rtl/pme.sv", "rtl/pme_slice.sv"],
            "sram_mw": 8 * 4.0},
}
PARTITIONS = 4
GROUPS = ["clock", "sequential", "combinational", "macro"]
MIN_ANNOTATED_PCT = 95.0


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    begin = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{log.name}: passed its {timeout} s limit")
    return code, time.monotonic() - begin


def bench_verdict(log, code):
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if "ERROR" in line or "FATAL" in line]
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or errors:
        shown = "; ".join(errors[:3]) if errors else (lines[-1] if lines else "empty log")
        raise Failure(f"virus run failed (exit {code}): {shown}, see {log}")
    figures = dict(re.findall(r"^FIGURE (virus_start_ns|virus_end_ns) (\d+)$", text, re.M))
    if len(figures) != 2:
        raise Failure(f"no virus window in {log}")
    return int(figures["virus_start_ns"]), int(figures["virus_end_ns"])


def write_list(path, files):
    for file in files:
        if not Path(file).is_file():
            raise Failure(f"{file} is missing")
    path.write_text("".join(f"{Path(file).resolve()}\n" for file in files))


# Sign-off simulates in two states, which give an unknown some value, so here an unknown counts as a
# coin toss: half the time high, and half a toggle on each step between it and a known level.
HIGH = {"0": 0.0, "1": 1.0, "x": 0.5, "z": 0.5}


# Toggles and time at 1 of every bit of the scope's own nets, from a dump that holds the window only.
def read_window(vcd, scope, from_ps, to_ps):
    codes = {}
    path = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and path == scope:
                width, code, name = int(words[2]), words[3], words[4]
                bits = [name]
                if width > 1:
                    high, low = map(int, re.fullmatch(r"\[(\d+):(\d+)\]", words[5]).groups())
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                codes.setdefault(code, []).append(bits)
            elif words[0] == "$enddefinitions":
                break
        if not codes:
            raise Failure(f"{vcd} has no nets under {'.'.join(scope)}")

        # each bit: level, time of its last change, toggles, time high
        state = {}
        now = None
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > to_ps:
                    raise Failure(f"{vcd} runs past the window's end at {to_ps} ps")
                continue
            if head in "01xzXZ":
                levels, code = head.lower(), line[1:].strip()
            elif head in "bB":
                levels, code = line[1:].split()
                levels = levels.lower()
            else:
                continue
            if code not in codes:
                continue
            if now is None or now < from_ps:
                raise Failure(f"{vcd} changes a net before the window's start at {from_ps} ps")
            width = len(codes[code][0])
            if len(levels) < width:
                levels = levels.rjust(width, "0" if levels[0] == "1" else levels[0])
            for position, level in enumerate(levels):
                bit = state.get((code, position))
                if bit is None:
                    state[(code, position)] = [level, now, 0.0, 0.0]
                elif bit[0] != level:
                    bit[3] += HIGH[bit[0]] * (now - bit[1])
                    bit[2] += abs(HIGH[level] - HIGH[bit[0]])
                    bit[0] = level
                    bit[1] = now
    if now is None:
        raise Failure(f"{vcd} holds no time")

    activity = {}
    unknown = 0
    for code, aliases in codes.items():
        for position in range(len(aliases[0])):
            bit = state.get((code, position), ["x", to_ps, 0.0, 0.0])
            bit[3] += HIGH[bit[0]] * (to_ps - bit[1])
            if bit[0] not in ("0", "1"):
                unknown += 1
            for bits in aliases:
                activity[bits[position]] = (bit[2], bit[3])
    return activity, unknown


def partition_figure(text):
    try:
        return float(text), "given"
    except ValueError:
        pass
    path = Path(text)
    if not path.is_file():
        raise Failure(f"partition figure {text} is neither a number nor a result file")
    result = json.loads(path.read_text())
    if result.get("level") != "pme_slice" or result.get("verdict") != "PASS":
        raise Failure(f"{path} is not a passing estimate of the partition")
    return float(result["total_mw"]), f"estimate of {result['stage']} ({result['parasitics']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", required=True, help="layout stage, as STAGE.odb in the layout folder")
    parser.add_argument("--layout", required=True, help="folder of the level's layout stages")
    parser.add_argument("--tree", choices=["yes", "no"], required=True, help="whether the stage has its clock tree")
    parser.add_argument("--spef", default="", help="parasitics to read in place of the placement estimate")
    parser.add_argument("--partition-dir", help="the routed partition (6_final.v and views/), for the top")
    parser.add_argument("--partition-mw", help="the partition's figure in mW, or a partition's result.json")
    parser.add_argument("--sources", default=".", help="folder of design.json, rtl/ and tb/")
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the stage")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True, help="netlist simulation, with {top} and {files}")
    parser.add_argument("--rtl-simulator", required=True, help="RTL simulation, with {top} and {files}")
    parser.add_argument("--pnr", required=True, help="place-and-route command")
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--signoff", help="sign-off report.json of the same level, for the bias")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = LEVELS[args.level]
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("result.json", "report.txt", "window.vcd", "activity.tsv", "instances.tsv", "groups.json"):
        (out_dir / stale).unlink(missing_ok=True)
    sources = Path(args.sources).resolve()
    odb = Path(args.layout).resolve() / f"{args.stage}.odb"
    seconds = {}
    lines = []
    note = lines.append

    try:
        if not odb.is_file():
            raise Failure(f"{odb} is missing")
        partition_mw = None
        if args.level == "pme":
            if not args.partition_dir or not args.partition_mw:
                raise Failure("the top needs --partition-dir and --partition-mw")
            partition_dir = Path(args.partition_dir).resolve()
            partition_mw, partition_source = partition_figure(args.partition_mw)

        # virus window of the RTL
        design = json.loads((sources / "design.json").read_text())
        rtl = [sources / file for file in design["files"]]
        models = [sources / file for file in SRAM_MODELS]
        bench = [sources / file for file in BENCH]
        flops = Path(args.kit_models) / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
        write_list(out_dir / "rtl.f", rtl + models + [flops] + bench)
        command = shlex.split(args.rtl_simulator.format(top="pme_tb", files=out_dir / "rtl.f"))
        command += ["+test=virus", f"+period_ns={args.period_ns:g}"]
        code, seconds["rtl_run"] = run(command, out_dir / "rtl.log", args.timeout)
        from_ns, to_ns = bench_verdict(out_dir / "rtl.log", code)
        note(f"window: {from_ns} to {to_ns} ns ({seconds['rtl_run']:.0f} s on the RTL)")

        # netlist of the stage
        environment = dict(os.environ, QUICK_POWER_LEVEL=args.level, QUICK_POWER_ODB=str(odb),
                           QUICK_POWER_OUT=str(out_dir))
        if args.level == "pme":
            environment["PNR_BLOCK_DIR"] = str(partition_dir)
        if args.netlist:
            netlist = Path(args.netlist).resolve()
            seconds["netlist"] = 0.0
        else:
            netlist = out_dir / f"{args.stage}.v"
            netlist.unlink(missing_ok=True)
            code, seconds["netlist"] = run(shlex.split(args.pnr) + ["-exit", str(TCL)], out_dir / "netlist.log",
                                           args.timeout, dict(environment, QUICK_POWER_NETLIST=str(netlist)))
            if code != 0 or not netlist.is_file():
                raise Failure(f"no netlist written from {odb}, see {out_dir / 'netlist.log'}")

        # virus run of the netlist, with the window's dump
        spec = importlib.util.spec_from_file_location("gate_bist", sources / "tb/gate/gate_bist.py")
        gate_bist = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(gate_bist)
        cells = gate_bist.cell_models(args.kit_models, out_dir / "cells")
        netlists = [netlist]
        if args.level == "pme":
            netlists.append(partition_dir / "6_final.v")
        around = [file for file in rtl if file not in [sources / name for name in level["replaced"]]]
        write_list(out_dir / "netlist.f", cells + models + around + netlists + bench + [HARNESS])
        vcd = out_dir / "dump.vcd"
        vcd.unlink(missing_ok=True)
        command = shlex.split(args.simulator.format(top="quick_power_tb", files=out_dir / "netlist.f"))
        command += ["+test=virus", f"+period_ns={args.period_ns:g}", f"+window_from_ns={from_ns}",
                    f"+window_to_ns={to_ns}", f"+window_vcd={vcd}", f"+window_level={args.level}"]
        code, seconds["netlist_run"] = run(command, out_dir / "netlist_run.log", args.timeout)
        window = bench_verdict(out_dir / "netlist_run.log", code)
        if window != (from_ns, to_ns):
            raise Failure(f"the netlist's virus window {window[0]} to {window[1]} ns is not the RTL's")
        note(f"virus run of {netlist.name}: BENCH PASS, {seconds['netlist_run']:.0f} s")

        # the dump, cut where the harness switched it off, and each net's activity
        begin = time.monotonic()
        from_ps, to_ps = from_ns * 1000, to_ns * 1000
        with open(vcd, "rb") as source, open(out_dir / "window.vcd", "wb") as target:
            for line in source:
                if line.startswith(b"$dumpoff"):
                    break
                target.write(line)
            else:
                raise Failure(f"{vcd} was never switched off at the window's end")
        vcd.unlink()
        activity, unknown = read_window(out_dir / "window.vcd", level["scope"], from_ps, to_ps)
        cycles = (to_ps - from_ps) / (args.period_ns * 1000)
        with open(out_dir / "activity.tsv", "w") as table:
            table.write(f"# period_s {args.period_ns * 1e-9:.6e} cycles {cycles:g}\n")
            for name, (toggles, high) in sorted(activity.items()):
                table.write(f"{name}\t{toggles / cycles:.6g}\t{high / (to_ps - from_ps):.6g}\n")
        seconds["activity"] = time.monotonic() - begin
        note(f"activity: {len(activity)} net bits, {unknown} unknown at the window's end")

        # power
        spef = str(Path(args.spef).resolve()) if args.spef else ""
        environment.update(QUICK_POWER_TREE="1" if args.tree == "yes" else "0", QUICK_POWER_SPEF=spef,
                           QUICK_POWER_ACTIVITY=str(out_dir / "activity.tsv"),
                           PME_CORE_PERIOD=f"{args.period_ns * 1000:g}", PNR_SDC=f"constraints/{args.level}_func.sdc")
        code, seconds["power"] = run(shlex.split(args.pnr) + ["-exit", str(TCL)], out_dir / "power.log",
                                     args.timeout, environment)
        log = (out_dir / "power.log").read_text(errors="replace")
        if code != 0:
            raise Failure(f"power run exited {code}: {'; '.join(re.findall(r'^.*Error.*$', log, re.M)[:3])}")
        pins = re.search(r"^PINS (\d+) ANNOTATED (\d+) NETS (\d+) UNMATCHED (\d+)$", log, re.M)
        if not pins:
            raise Failure("the power run printed no pin count")
        pin_count, annotated, nets, unmatched = map(int, pins.groups())
        if not (out_dir / "instances.tsv").is_file() or not (out_dir / "groups.json").is_file():
            raise Failure("the power run wrote no instance table or group report")

        # groups, with sign-off's SRAM figures and the partitions in macro
        sums = {group: [0.0, 0.0, 0.0] for group in GROUPS}
        buffers = {"hold": [0, 0.0], "clock_tree": [0, 0.0]}
        with open(out_dir / "instances.tsv") as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w"]:
                raise Failure("the instance table has an unknown header")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise Failure(f"unparsed line in the instance table: {line.strip()}")
                name, cell, group, *power = fields
                if group == "physical":
                    continue
                if group not in sums:
                    raise Failure(f"instance {name} ({cell}) in unknown group {group}")
                power = [float(value) * 1e3 for value in power]
                for index in range(3):
                    sums[group][index] += power[index]
                kind = "hold" if re.fullmatch(r"hold\d+", name) else "clock_tree" if name.startswith("clkbuf") else None
                if kind:
                    buffers[kind][0] += 1
                    buffers[kind][1] += sum(power)
        reported = json.loads((out_dir / "groups.json").read_text())
        for group, title in (("sequential", "Sequential"), ("combinational", "Combinational"),
                             ("clock", "Clock"), ("macro", "Macro"), ("total", "Total")):
            if title not in reported:
                raise Failure(f"the power report has no {title} group")
        liberty_mw = sum(sum(values) for values in sums.values())
        reported_mw = float(reported["Total"]["total"]) * 1e3
        if abs(liberty_mw - reported_mw) > 0.001 * max(reported_mw, 1.0):
            raise Failure(f"the instance table sums to {liberty_mw:.3f} mW, the power report to {reported_mw:.3f}")

        fixed_mw = level["sram_mw"] + (PARTITIONS * partition_mw if partition_mw is not None else 0.0)
        internal, switching, leakage = (sum(values[index] for values in sums.values()) for index in range(3))
        groups_mw = {group: sum(values) for group, values in sums.items()}
        groups_mw["macro"] += fixed_mw
        total_mw = liberty_mw + fixed_mw
        share = 100.0 * annotated / pin_count if pin_count else 0.0
        result = {
            "level": args.level, "stage": args.stage, "layout": str(odb), "netlist": str(netlist),
            "parasitics": Path(spef).name if spef else "placement estimate", "tree": args.tree == "yes",
            "window_ns": [from_ns, to_ns], "total_mw": total_mw, "liberty_mw": liberty_mw,
            "internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage, "fixed_mw": fixed_mw,
            "groups_mw": groups_mw, "hold_buffers": buffers["hold"], "clock_tree_buffers": buffers["clock_tree"],
            "pins": pin_count, "annotated_pins": annotated, "annotated_pct": share, "nets": nets,
            "unmatched_nets": unmatched, "seconds": seconds,
        }
        if partition_mw is not None:
            result["partition_mw"] = partition_mw
            result["partition_source"] = partition_source

        note(f"{'power (mW)':<14}{'total':>9}{'internal':>10}{'switching':>10}{'leakage':>9}{'fixed':>9}")
        for group in GROUPS + ["total"]:
            parts = sums[group] if group in sums else [internal, switching, leakage]
            fixed = fixed_mw if group in ("macro", "total") else 0.0
            note(f"{group:<14}{sum(parts) + fixed:9.3f}{parts[0]:10.3f}{parts[1]:10.3f}{parts[2]:9.3f}{fixed:9.3f}")
        fixed_note = f"fixed: SRAM figures {level['sram_mw']:.1f} mW"
        if partition_mw is not None:
            fixed_note += f" + {PARTITIONS} x {partition_mw:.3f} mW partition ({partition_source})"
        note(fixed_note)
        note(f"buffers: {buffers['hold'][0]} hold {buffers['hold'][1]:.3f} mW, "
             f"{buffers['clock_tree'][0]} clock tree {buffers['clock_tree'][1]:.3f} mW")
        note(f"annotation: {annotated} of {pin_count} pins ({share:.1f}%) from the simulation, "
             f"{unmatched} of {nets} dumped net bits not in the layout")

        # bias against a sign-off report
        if args.signoff:
            figures = json.loads(Path(args.signoff).read_text())["figures"]
            rows = [("total", total_mw, figures["power_mw"]), ("internal", internal, figures["internal_power_mw"]),
                    ("switching", switching, figures["switching_power_mw"]),
                    ("leakage", leakage, figures["leakage_power_mw"])]
            rows += [(group, groups_mw[group], figures[f"{group}_power_mw"]) for group in GROUPS]
            for name, estimate, signoff in rows:
                note(f"bias: {name:<13} estimate {estimate:8.3f} sign-off {signoff:8.3f} mW, "
                     f"{estimate - signoff:+7.3f} mW {100 * (estimate - signoff) / signoff:+6.1f}%")
        note("seconds: " + ", ".join(f"{step} {value:.0f}" for step, value in seconds.items()))

        failures = []
        if share < MIN_ANNOTATED_PCT:
            failures.append(f"{share:.1f}% of pins annotated from the simulation, below {MIN_ANNOTATED_PCT:g}%")
        if unmatched:
            failures.append(f"{unmatched} dumped net bits are not in the layout")
        result["verdict"] = "FAIL" if failures else "PASS"
        (out_dir / "result.json").write_text(json.dumps(result, indent=1) + "\n")
        if failures:
            raise Failure("; ".join(failures))
    except Failure as failure:
        note(f"FAIL: {failure}")
        (out_dir / "report.txt").write_text("".join(f"{line}\n" for line in lines))
        print(f"FAIL: {failure}")
        print(f"quick-power: {args.level} {args.stage} FAIL (report {out_dir / 'report.txt'})")
        return 1

    (out_dir / "report.txt").write_text("".join(f"{line}\n" for line in lines))
    print(f"quick-power: {args.level} {args.stage} total {total_mw:.2f} mW (Liberty {liberty_mw:.2f}, fixed "
          f"{fixed_mw:.2f}, {result['parasitics']}, {share:.1f}% of pins annotated, {sum(seconds.values()):.0f} s, "
          f"report {out_dir / 'report.txt'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
